module fmap_lane (lane_clk, in_valid);
  input lane_clk;
  input in_valid;
  wire q;
  SDFHx1_ASAP7_75t_L u_a (.CLK(lane_clk), .D(in_valid), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
