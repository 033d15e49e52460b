// Lane clock pulse widths through the rate change 1.6T -> 800G -> 1.6T
`timescale 1ns/1ps

module fmap_rate_pulse_tb;

  localparam int LANES = 8;
  localparam int RATE_CTRL = 1;
  localparam int RATE_STATUS = 2;

  int a_high_ps;
  int a_low_ps;
  real period_ns;
  int errors = 0;

  logic dsp_clk_a;
  logic dsp_clk_b;
  logic fec_clk;
  logic ring_clk;
  logic rst_fec_n;
  logic rst_dsp_n;
  logic rst_ring_n;
  logic ring_in_valid;
  logic [43:0] ring_in_flit;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [43:0] ring_out_flit;
  logic meter_on = 0;

  fmap_top dut (
    .s_axis0_tdata('0), .s_axis0_tvalid(1'b0), .s_axis0_tlast(1'b0), .s_axis0_tready(),
    .s_axis1_tdata('0), .s_axis1_tvalid(1'b0), .s_axis1_tlast(1'b0), .s_axis1_tready(),
    .s_axis2_tdata('0), .s_axis2_tvalid(1'b0), .s_axis2_tlast(1'b0), .s_axis2_tready(),
    .s_axis3_tdata('0), .s_axis3_tvalid(1'b0), .s_axis3_tlast(1'b0), .s_axis3_tready(),
    .s_axis4_tdata('0), .s_axis4_tvalid(1'b0), .s_axis4_tlast(1'b0), .s_axis4_tready(),
    .s_axis5_tdata('0), .s_axis5_tvalid(1'b0), .s_axis5_tlast(1'b0), .s_axis5_tready(),
    .s_axis6_tdata('0), .s_axis6_tvalid(1'b0), .s_axis6_tlast(1'b0), .s_axis6_tready(),
    .s_axis7_tdata('0), .s_axis7_tvalid(1'b0), .s_axis7_tlast(1'b0), .s_axis7_tready(),
    .trib0_label(), .trib0_valid(), .trib0_sfm(),
    .trib1_label(), .trib1_valid(), .trib1_sfm(),
    .trib2_label(), .trib2_valid(), .trib2_sfm(),
    .trib3_label(), .trib3_valid(), .trib3_sfm(),
    .sf_sync(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .ring_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(),
    .dsp_clk_a(dsp_clk_a),
    .dsp_clk_b(dsp_clk_b),
    .fec_clk(fec_clk),
    .ring_clk(ring_clk),
    .scan_clk(1'b0),
    .rst_fec_n(rst_fec_n),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n)
  );

  // Meters on the lane instances' clock pins
  int pulses [LANES];
  int narrow [LANES];
  int min_high_ps [LANES];
  int min_low_ps [LANES];
  int max_high_ps [LANES];

  fmap_pulse_meter meter0 (.clk(dut.u_lane0.lane_clk), .enable(meter_on), .pulses(pulses[0]), .narrow(narrow[0]),
                           .min_high_ps(min_high_ps[0]), .min_low_ps(min_low_ps[0]), .max_high_ps(max_high_ps[0]));
  fmap_pulse_meter meter1 (.clk(dut.u_lane1.lane_clk), .enable(meter_on), .pulses(pulses[1]), .narrow(narrow[1]),
                           .min_high_ps(min_high_ps[1]), .min_low_ps(min_low_ps[1]), .max_high_ps(max_high_ps[1]));
  fmap_pulse_meter meter2 (.clk(dut.u_lane2.lane_clk), .enable(meter_on), .pulses(pulses[2]), .narrow(narrow[2]),
                           .min_high_ps(min_high_ps[2]), .min_low_ps(min_low_ps[2]), .max_high_ps(max_high_ps[2]));
  fmap_pulse_meter meter3 (.clk(dut.u_lane3.lane_clk), .enable(meter_on), .pulses(pulses[3]), .narrow(narrow[3]),
                           .min_high_ps(min_high_ps[3]), .min_low_ps(min_low_ps[3]), .max_high_ps(max_high_ps[3]));
  fmap_pulse_meter meter4 (.clk(dut.u_lane4.lane_clk), .enable(meter_on), .pulses(pulses[4]), .narrow(narrow[4]),
                           .min_high_ps(min_high_ps[4]), .min_low_ps(min_low_ps[4]), .max_high_ps(max_high_ps[4]));
  fmap_pulse_meter meter5 (.clk(dut.u_lane5.lane_clk), .enable(meter_on), .pulses(pulses[5]), .narrow(narrow[5]),
                           .min_high_ps(min_high_ps[5]), .min_low_ps(min_low_ps[5]), .max_high_ps(max_high_ps[5]));
  fmap_pulse_meter meter6 (.clk(dut.u_lane6.lane_clk), .enable(meter_on), .pulses(pulses[6]), .narrow(narrow[6]),
                           .min_high_ps(min_high_ps[6]), .min_low_ps(min_low_ps[6]), .max_high_ps(max_high_ps[6]));
  fmap_pulse_meter meter7 (.clk(dut.u_lane7.lane_clk), .enable(meter_on), .pulses(pulses[7]), .narrow(narrow[7]),
                           .min_high_ps(min_high_ps[7]), .min_low_ps(min_low_ps[7]), .max_high_ps(max_high_ps[7]));

  // Clocks, with dsp_clk_b rising on every other rising dsp_clk_a
  initial begin
    dsp_clk_a = 0;
    dsp_clk_b = 0;
    #0.001;
    forever begin
      #(a_low_ps / 1000.0);
      dsp_clk_a = 1;
      dsp_clk_b = ~dsp_clk_b;
      #(a_high_ps / 1000.0);
      dsp_clk_a = 0;
    end
  end

  initial begin
    fec_clk = 0;
    #0.37;
    forever begin
      fec_clk = ~fec_clk;
      #0.5;
    end
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      ring_clk = ~ring_clk;
      #2.0;
    end
  end

  // One ring access at a time
  task automatic ring_access(input bit write, input int addr, input logic [31:0] value, output logic [31:0] data);
    int guard;
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1;
    ring_in_flit = {write, 4'd0, 6'(addr), value, 1'b0};
    guard = 0;
    do begin
      @(posedge ring_clk);
      guard++;
    end while (ring_in_ready !== 1'b1 && guard < 100);
    #0.5;
    ring_in_valid = 0;
    guard = 0;
    while (ring_out_valid !== 1'b1 && guard < 100) begin
      @(posedge ring_clk);
      guard++;
    end
    data = ring_out_flit[32:1];
    if (ring_out_valid !== 1'b1 || ring_out_flit[0] !== 1'b1) begin
      errors++;
      $display("ERROR [%0.3f ns] ring access to address %0d failed", $realtime, addr);
    end
    @(posedge ring_clk);
  endtask

  task automatic set_rate(input logic [31:0] value, input logic [31:0] status);
    logic [31:0] data;
    int tries;
    ring_access(1, RATE_CTRL, value, data);
    tries = 0;
    do begin
      ring_access(0, RATE_STATUS, '0, data);
      tries++;
    end while (data[1:0] !== status[1:0] && tries < 40);
    if (data[1:0] !== status[1:0]) begin
      errors++;
      $display("ERROR [%0.3f ns] RATE_STATUS stays %08h after RATE_CTRL %08h", $realtime, data, value);
    end
  endtask

  initial begin
    #40000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    a_high_ps = ($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2;
    a_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - a_high_ps;
    ring_in_valid = 0;
    ring_in_flit = '0;
    rst_fec_n = 0;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    #40;
    rst_ring_n = 1;
    rst_dsp_n = 1;
    rst_fec_n = 1;
    #20;
    meter_on = 1;

    // 1.6T running, then the documented procedure to 800G and back
    set_rate(32'h0, 32'h0);
    #300;
    set_rate(32'h1, 32'h1);
    set_rate(32'h3, 32'h3);
    set_rate(32'h2, 32'h2);
    #300;
    set_rate(32'h3, 32'h3);
    set_rate(32'h1, 32'h1);
    set_rate(32'h0, 32'h0);
    #300;

    // a ring reset alone in 800G moves the clock back to dsp_clk_a
    set_rate(32'h1, 32'h1);
    set_rate(32'h3, 32'h3);
    set_rate(32'h2, 32'h2);
    #300;
    rst_ring_n = 0;
    #100;
    rst_ring_n = 1;
    set_rate(32'h1, 32'h1);
    set_rate(32'h0, 32'h0);
    #300;
    meter_on = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      $display("u_lane%0d.lane_clk: %0d pulses, narrowest high %0d ps, narrowest low %0d ps, widest high %0d ps",
               lane, pulses[lane], min_high_ps[lane], min_low_ps[lane], max_high_ps[lane]);
      errors += narrow[lane];
      if (pulses[lane] < 500) begin
        errors++;
        $display("ERROR u_lane%0d.lane_clk: too few pulses", lane);
      end
      if (max_high_ps[lane] < 2 * a_high_ps - 20) begin
        errors++;
        $display("ERROR u_lane%0d.lane_clk: never ran on dsp_clk_b", lane);
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
