// High and low pulse widths on one clock pin
`timescale 1ns/1ps

module fmap_pulse_meter #(
  parameter int LIMIT_PS = 444
) (
  input logic clk,
  input logic enable,
  output int pulses,
  output int narrow,
  output int min_high_ps,
  output int min_low_ps,
  output int max_high_ps
);

  realtime last_edge_ns;
  logic last_level;
  int width_ps;

  initial begin
    pulses = 0;
    narrow = 0;
    min_high_ps = 1_000_000;
    min_low_ps = 1_000_000;
    max_high_ps = 0;
    last_level = 1'bx;
    last_edge_ns = 0.0;
  end

  // A pulse counts only between two clean edges seen while enabled, and an
  // unknown level on the pin counts as a glitch.
  always @(clk) begin
    if (enable && clk !== 1'b0 && clk !== 1'b1) begin
      narrow++;
      $display("ERROR [%0.3f ns] %m: clock pin goes to %b", $realtime, clk);
    end
    if (enable && (clk === 1'b0 || clk === 1'b1) && last_level === ~clk) begin
      width_ps = $rtoi(($realtime - last_edge_ns) * 1000.0 + 0.5);
      pulses++;
      if (last_level) begin
        if (width_ps < min_high_ps)
          min_high_ps = width_ps;
        if (width_ps > max_high_ps)
          max_high_ps = width_ps;
      end else if (width_ps < min_low_ps) begin
        min_low_ps = width_ps;
      end
      if (width_ps < LIMIT_PS) begin
        narrow++;
        $display("ERROR [%0.3f ns] %m: %s pulse of %0d ps", $realtime, last_level ? "high" : "low", width_ps);
      end
    end
    last_level = clk;
    last_edge_ns = $realtime;
  end

endmodule
