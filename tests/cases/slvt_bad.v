module fmap_lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
