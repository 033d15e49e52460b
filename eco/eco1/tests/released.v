// Bad input of the netlist patch: the patched netlist equals this one
module tiny (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \state_reg  (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
endmodule
