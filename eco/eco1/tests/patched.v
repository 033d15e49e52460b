// Bad input of the netlist patch: the same function as released.v with
// other gate names
module tiny (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire m1;
  wire m2;
  wire m3;
  wire q;
  NAND2xp5_ASAP7_75t_R h1 (.A(a), .B(b), .Y(m1));
  INVx1_ASAP7_75t_R h2 (.A(m1), .Y(m2));
  DFFHQNx1_ASAP7_75t_R \state_reg  (.CLK(clk), .D(m2), .QN(q));
  INVx1_ASAP7_75t_R h3 (.A(q), .Y(y));
endmodule
