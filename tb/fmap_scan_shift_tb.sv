// Scan shift through every chain of a netlist, lengths and inversions given as plusargs
`timescale 1ns/1ps

module fmap_scan_shift_tb;

`ifdef FMAP_SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int DEPTH = 8192;
  localparam int PATTERN = 160;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][DEPTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [15:0] lfsr [CHAINS];

`ifdef FMAP_SCAN_TOP
  // scan_mode puts scan_clk on every root, so the functional clocks rest low.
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
    .ring_in_valid(1'b0),
    .ring_in_flit(44'h0),
    .ring_in_ready(),
    .ring_out_valid(),
    .ring_out_flit(),
    .ring_out_ready(1'b1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(clock),
    .dsp_clk_a(1'b0),
    .dsp_clk_b(1'b0),
    .fec_clk(1'b0),
    .ring_clk(1'b0),
    .rst_dsp_n(1'b1),
    .rst_ring_n(1'b1)
  );
`else
  // The top's test muxes put scan_clk on all three lane clock pins.
  fmap_lane dut (
    .lane_clk(clock),
    .fec_clk(clock),
    .ring_clk(clock),
    .rst_dsp_n(1'b1),
    .rst_ring_n(1'b1),
    .lane_id(3'd0),
    .in_valid(1'b0),
    .in_data('0),
    .in_last(1'b0),
    .in_stop(1'b0),
    .in_ready(),
    .in_busy(),
    .bank_a_addr(),
    .bank_a_ce(),
    .bank_a_we(),
    .bank_a_wd(),
    .bank_a_rd('0),
    .bank_b_addr(),
    .bank_b_ce(),
    .bank_b_we(),
    .bank_b_wd(),
    .bank_b_rd('0),
    .cal_abort(1'b0),
    .cal_clear(1'b0),
    .cal_data(1'b0),
    .cal_hold(1'b0),
    .cal_run(1'b0),
    .cal_frame('0),
    .cal_slot('0),
    .bank_ready(),
    .eg_sfm(),
    .eg_valid(),
    .eg_label(),
    .ring_in_valid(1'b0),
    .ring_in_flit('0),
    .ring_in_ready(),
    .ring_out_valid(),
    .ring_out_flit(),
    .ring_out_ready(1'b1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    int chains;
    int longest;
    int failed;

    // Chain table
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("the chain table is missing or is not for %0d chains", CHAINS);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), inverted) || length[c] < 1) begin
        $error("no length or inversion for chain %0d", c);
        $finish;
      end
      invert[c] = inverted[0];
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 16'hace1 ^ 16'(c * 16'h1d3);
    end
    if (longest + PATTERN >= DEPTH) begin
      $error("a chain of %0d flops is longer than this bench holds", longest);
      $finish;
    end

    // Shift
    // The pattern is driven with the clock low and scan_out is sampled after
    // the falling edge, so a lockup latch at a chain end is covered as well.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        sent[c][cycle] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      #2 clock = 1'b1;
      #5 clock = 1'b0;
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (cycle + 1 < length[c]) begin
          continue;
        end
        expected = sent[c][cycle + 1 - length[c]] ^ invert[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3) begin
            $display("chain %0d, shift %0d: scan_out %b, expected %b", c, cycle + 1, scan_out[c], expected);
          end
        end
      end
      #1;
    end

    // Verdict
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", c, length[c], compared[c], mismatches[c]);
      failed += mismatches[c] != 0;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains do not shift", failed, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
