// Sequential kit cells of the RTL, for Verilator, which cannot read the kit's UDP models

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D;
  input CLK;

  always @(negedge CLK)
    QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
