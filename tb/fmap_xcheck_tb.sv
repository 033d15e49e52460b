// Control outputs of fmap_top must be known once the resets have acted
`timescale 1ns/1ps

module fmap_xcheck_tb;

  logic dsp_clk_a;
  logic dsp_clk_b;
  logic fec_clk;
  logic ring_clk;
  logic rst_fec_n;
  logic rst_dsp_n;
  logic rst_ring_n;
  logic checking = 0;
  int errors = 0;
  int samples = 0;

  wire [7:0] tready;
  wire [3:0] trib_valid;
  wire [3:0] trib_sfm;
  wire ring_in_ready;
  wire ring_out_valid;

  fmap_top dut (
    .s_axis0_tdata('0), .s_axis0_tvalid(1'b0), .s_axis0_tlast(1'b0), .s_axis0_tready(tready[0]),
    .s_axis1_tdata('0), .s_axis1_tvalid(1'b0), .s_axis1_tlast(1'b0), .s_axis1_tready(tready[1]),
    .s_axis2_tdata('0), .s_axis2_tvalid(1'b0), .s_axis2_tlast(1'b0), .s_axis2_tready(tready[2]),
    .s_axis3_tdata('0), .s_axis3_tvalid(1'b0), .s_axis3_tlast(1'b0), .s_axis3_tready(tready[3]),
    .s_axis4_tdata('0), .s_axis4_tvalid(1'b0), .s_axis4_tlast(1'b0), .s_axis4_tready(tready[4]),
    .s_axis5_tdata('0), .s_axis5_tvalid(1'b0), .s_axis5_tlast(1'b0), .s_axis5_tready(tready[5]),
    .s_axis6_tdata('0), .s_axis6_tvalid(1'b0), .s_axis6_tlast(1'b0), .s_axis6_tready(tready[6]),
    .s_axis7_tdata('0), .s_axis7_tvalid(1'b0), .s_axis7_tlast(1'b0), .s_axis7_tready(tready[7]),
    .trib0_label(), .trib0_valid(trib_valid[0]), .trib0_sfm(trib_sfm[0]),
    .trib1_label(), .trib1_valid(trib_valid[1]), .trib1_sfm(trib_sfm[1]),
    .trib2_label(), .trib2_valid(trib_valid[2]), .trib2_sfm(trib_sfm[2]),
    .trib3_label(), .trib3_valid(trib_valid[3]), .trib3_sfm(trib_sfm[3]),
    .sf_sync(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_flit(44'h0),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(),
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

  initial begin
    dsp_clk_a = 0;
    dsp_clk_b = 0;
    forever begin
      #0.444;
      dsp_clk_a = 1;
      dsp_clk_b = ~dsp_clk_b;
      #0.445;
      dsp_clk_a = 0;
    end
  end

  initial begin
    fec_clk = 0;
    #0.21;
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

  // Sampled on every clock's falling edge, in reset and after it
  always @(negedge dsp_clk_a or negedge fec_clk or negedge ring_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({tready, trib_valid, trib_sfm, ring_in_ready, ring_out_valid})) begin
        errors++;
        if (errors <= 10)
          $display("ERROR [%0.3f ns] unknown control output: tready %b trib_valid %b trib_sfm %b ring_in_ready %b ring_out_valid %b",
                   $realtime, tready, trib_valid, trib_sfm, ring_in_ready, ring_out_valid);
      end
    end
  end

  initial begin
    rst_fec_n = 0;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    #30;
    checking = 1;
    #20;
    rst_ring_n = 1;
    #3.3;
    rst_dsp_n = 1;
    #1.9;
    rst_fec_n = 1;
    #400;
    $display("%0d samples of the control outputs, %0d unknown", samples, errors);
    if (errors == 0 && samples > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
