// Interleaver bank, one 64 x 256 SRAM of the kit

module fmap_bank (
  input  logic         clk,
  input  logic [5:0]   addr,
  input  logic         ce,
  input  logic         we,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  fakeram7_64x256 u_sram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
