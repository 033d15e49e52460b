// Glitch-free switch between dsp_clk_a and dsp_clk_b for the lane clock. Each
// side enables its clock only after the other side has disabled its own, through
// two rising-edge synchronizer stages and a falling-edge enable flop on its own
// clock, so the running clock stops while low and the new one starts while low.
// run_a and run_b are the two enables, read by the ring head as status.

module fmap_clk_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out,
  output logic run_a,
  output logic run_b
);

  // The whole switch is built from kit cells so that synthesis keeps every
  // gate as drawn. The gates in front of the first stages combine select with
  // the other side's enable. The two never change together, because the ring
  // head moves select only while the switch is idle.

  logic select_n;
  logic request_a_n;
  logic request_b_n;
  logic stage_a1;
  logic stage_a2_n;
  logic stage_b1;
  logic stage_b2_n;
  logic gated_a_n;
  logic gated_b_n;

  // Requests
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  OR2x2_ASAP7_75t_L u_request_a (
    .A (select),
    .B (run_b),
    .Y (request_a_n)
  );

  OR2x2_ASAP7_75t_L u_request_b (
    .A (select_n),
    .B (run_a),
    .Y (request_b_n)
  );

  // Enable synchronizers on dsp_clk_a
  // These cells only have an inverted output, so the polarity alternates from
  // stage to stage and run_a comes out true. The flops have no reset on
  // purpose. From any start state the switch settles within three cycles of
  // each clock once select is known, and the ring head's power-on reset sets
  // select while the resets are still low.
  DFFHQNx1_ASAP7_75t_L u_sync_a1 (
    .CLK (clk_a),
    .D   (request_a_n),
    .QN  (stage_a1)
  );

  DFFHQNx1_ASAP7_75t_L u_sync_a2 (
    .CLK (clk_a),
    .D   (stage_a1),
    .QN  (stage_a2_n)
  );

  DFFLQNx1_ASAP7_75t_L u_enable_a (
    .CLK (clk_a),
    .D   (stage_a2_n),
    .QN  (run_a)
  );

  // Enable synchronizers on dsp_clk_b
  DFFHQNx1_ASAP7_75t_L u_sync_b1 (
    .CLK (clk_b),
    .D   (request_b_n),
    .QN  (stage_b1)
  );

  DFFHQNx1_ASAP7_75t_L u_sync_b2 (
    .CLK (clk_b),
    .D   (stage_b1),
    .QN  (stage_b2_n)
  );

  DFFLQNx1_ASAP7_75t_L u_enable_b (
    .CLK (clk_b),
    .D   (stage_b2_n),
    .QN  (run_b)
  );

  // Clock gates and merge
  // Two NAND levels rather than an AND-OR cell, so that every stage on the
  // clock path inverts and its rise and fall delays can be matched.
  NAND2xp5_ASAP7_75t_L u_gate_a (
    .A (clk_a),
    .B (run_a),
    .Y (gated_a_n)
  );

  NAND2xp5_ASAP7_75t_L u_gate_b (
    .A (clk_b),
    .B (run_b),
    .Y (gated_b_n)
  );

  NAND2x2_ASAP7_75t_L u_merge (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (clk_out)
  );

endmodule
