// Pulse meter on the clock pins of every lane partition
bind fmap_top fmap_pulse_meter u_pulse_meter (
  .lane_clk({u_lane7.lane_clk, u_lane6.lane_clk, u_lane5.lane_clk, u_lane4.lane_clk,
             u_lane3.lane_clk, u_lane2.lane_clk, u_lane1.lane_clk, u_lane0.lane_clk}),
  .fec_clk({u_lane7.fec_clk, u_lane6.fec_clk, u_lane5.fec_clk, u_lane4.fec_clk,
            u_lane3.fec_clk, u_lane2.fec_clk, u_lane1.fec_clk, u_lane0.fec_clk}),
  .ring_clk({u_lane7.ring_clk, u_lane6.ring_clk, u_lane5.ring_clk, u_lane4.ring_clk,
             u_lane3.ring_clk, u_lane2.ring_clk, u_lane1.ring_clk, u_lane0.ring_clk}),
  .rst_dsp_n(rst_dsp_n),
  .rst_fec_n(rst_fec_n),
  .rst_ring_n(rst_ring_n)
);
