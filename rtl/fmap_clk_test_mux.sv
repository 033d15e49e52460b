// Test clock mux at a clock root: scan_clk while scan_mode is high

module fmap_clk_test_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Kit cells, because the kit has no clock mux and synthesis must not rebuild
  // this path. scan_mode is static during operation, so no glitch guard is
  // needed here.

  logic scan_mode_n;
  logic func_n;
  logic scan_n;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  NAND2xp5_ASAP7_75t_L u_gate_func (
    .A (clk_func),
    .B (scan_mode_n),
    .Y (func_n)
  );

  NAND2xp5_ASAP7_75t_L u_gate_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (scan_n)
  );

  NAND2x2_ASAP7_75t_L u_merge (
    .A (func_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
