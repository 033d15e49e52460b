// Pulse widths at the clock pins of the lane partitions
`timescale 1ns/1ps

module fmap_pulse_meter #(
  parameter int LANES = 8
) (
  input logic [LANES-1:0] lane_clk,
  input logic [LANES-1:0] fec_clk,
  input logic [LANES-1:0] ring_clk,
  input logic rst_dsp_n,
  input logic rst_fec_n,
  input logic rst_ring_n
);

  localparam int PINS = 3 * LANES;
  localparam int MIN_PULSES = 500;

  wire [PINS-1:0] pin = {ring_clk, fec_clk, lane_clk};

  int limit_ps = 444;
  real period_ns = 0.88889;
  string test_name = "";
  bit enabled = 0;

  int pulses [PINS] = '{default: 0};
  int unknown [PINS] = '{default: 0};
  int min_high_ps [PINS] = '{default: 1_000_000};
  int min_low_ps [PINS] = '{default: 1_000_000};
  int max_high_ps [PINS] = '{default: 0};
  int first_high_ps [PINS] = '{default: 0};
  int last_high_ps [PINS] = '{default: 0};
  realtime edge_ns [PINS] = '{default: 0.0};
  logic level [PINS] = '{default: 1'bx};

  initial begin
    void'($value$plusargs("min_pulse_ps=%d", limit_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
  end

  // Widths count from the first moment that all three resets are released
  // together, which is also when the testbench starts its own checks.
  always @(rst_dsp_n, rst_fec_n, rst_ring_n)
    if ({rst_dsp_n, rst_fec_n, rst_ring_n} === 3'b111)
      enabled = 1;

  function string kind_name(int kind);
    case (kind)
      0: return "lane_clk";
      1: return "fec_clk";
      default: return "ring_clk";
    endcase
  endfunction

  function string pin_name(int index);
    return $sformatf("u_lane%0d.%s", index % LANES, kind_name(index / LANES));
  endfunction

  // A width counts only between two clean edges, and an unknown level on a
  // pin is a glitch.
  function void measure(int index, logic now);
    int width_ps;
    if (enabled && now !== 1'b0 && now !== 1'b1) begin
      unknown[index]++;
      $error("%s goes to %b at %0.3f ns", pin_name(index), now, $realtime);
    end
    if (enabled && (now === 1'b0 || now === 1'b1) && level[index] === ~now) begin
      width_ps = $rtoi(($realtime - edge_ns[index]) * 1000.0 + 0.5);
      pulses[index]++;
      if (level[index]) begin
        if (first_high_ps[index] == 0)
          first_high_ps[index] = width_ps;
        last_high_ps[index] = width_ps;
        if (width_ps < min_high_ps[index])
          min_high_ps[index] = width_ps;
        if (width_ps > max_high_ps[index])
          max_high_ps[index] = width_ps;
      end else if (width_ps < min_low_ps[index]) begin
        min_low_ps[index] = width_ps;
      end
      if (width_ps < limit_ps)
        $error("%s: %s pulse of %0d ps, limit %0d ps, at %0.3f ns", pin_name(index),
               level[index] ? "high" : "low", width_ps, limit_ps, $realtime);
    end
    level[index] = now;
    edge_ns[index] = $realtime;
  endfunction

  for (genvar index = 0; index < PINS; index++) begin : g_pin
    always @(pin[index])
      measure(index, pin[index]);
  end

  // Report and end-of-run checks
  // In the rate round trip every lane clock pin must start and end on
  // dsp_clk_a and run on dsp_clk_b in between, whose high phase lasts one
  // dsp_clk_a period.
  final begin
    int a_high_ps;
    int b_high_ps;
    int high_ps;
    int low_ps;
    a_high_ps = ($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2;
    b_high_ps = $rtoi(period_ns * 1000.0 + 0.5);

    for (int index = 0; index < PINS; index++)
      $display("%s: %0d pulses, narrowest high %0d ps, narrowest low %0d ps, widest high %0d ps",
               pin_name(index), pulses[index], min_high_ps[index], min_low_ps[index], max_high_ps[index]);
    for (int kind = 0; kind < 3; kind++) begin
      high_ps = 1_000_000;
      low_ps = 1_000_000;
      for (int index = kind * LANES; index < (kind + 1) * LANES; index++) begin
        high_ps = min_high_ps[index] < high_ps ? min_high_ps[index] : high_ps;
        low_ps = min_low_ps[index] < low_ps ? min_low_ps[index] : low_ps;
      end
      $display("%s pins of all lanes: narrowest high %0d ps, narrowest low %0d ps, limit %0d ps",
               kind_name(kind), high_ps, low_ps, limit_ps);
    end

    if (!enabled)
      $error("the resets were never released together, so no pulse was measured");
    for (int index = 0; index < PINS; index++)
      if (pulses[index] < MIN_PULSES)
        $error("%s: only %0d pulses, at least %0d expected", pin_name(index), pulses[index], MIN_PULSES);

    if (test_name == "rate_round_trip")
      for (int index = 0; index < LANES; index++) begin
        if (first_high_ps[index] > a_high_ps + 20 || last_high_ps[index] > a_high_ps + 20)
          $error("%s: first high pulse %0d ps and last %0d ps, expected dsp_clk_a's %0d ps",
                 pin_name(index), first_high_ps[index], last_high_ps[index], a_high_ps);
        if (max_high_ps[index] < b_high_ps - 20)
          $error("%s never ran on dsp_clk_b, widest high pulse %0d ps", pin_name(index), max_high_ps[index]);
      end
  end

endmodule
