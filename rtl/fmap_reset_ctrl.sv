// Reset synchronizers of the top, and the sequence of ingress stop and lane
// hold. A reset of the fec or dsp side, or the ring head's effective hold, stops
// the ingress on fec_clk first, and the lane clock takes its hold from the fec
// side, so the lanes are never held before their ingress has stopped. TREADY
// opens again once the stop has been gone for three cycles and no lane reports
// its ingress busy.

module fmap_reset_ctrl (
  input  logic       lane_clk,
  input  logic       fec_clk,
  input  logic       ring_clk,
  input  logic       rst_fec_n,
  input  logic       rst_dsp_n,
  input  logic       rst_ring_n,
  input  logic       lane_release,
  input  logic [7:0] in_busy,

  output logic       lane_rst_n,
  output logic       ring_rst_n,
  output logic       mirror_rst_n,
  output logic       por_n,
  output logic       ingress_stop,
  output logic       ingress_enable,
  output logic       lane_clear,
  output logic       lane_hold,
  output logic       held
);

  logic       power_on_n;
  logic       fec_running;
  logic       clear_seen;
  logic       stop_lane;
  logic       dsp_running_fec;
  logic       release_fec;
  logic       release_lane;
  logic       stop_next;
  logic [2:0] stop_history;
  logic       lanes_busy;
  logic       ingress_open;
  logic [2:0] held_history;

  // Resets in their own domains
  fmap_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (lane_rst_n)
  );

  fmap_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_rst_n)
  );

  // The ring reset on the lane clock, for the lane side of the ring head's
  // counter mirror
  fmap_reset_sync u_ring_reset_lane (
    .clk       (lane_clk),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (mirror_rst_n)
  );

  // Power-on reset for the clock selection
  assign power_on_n = rst_ring_n || rst_dsp_n;

  fmap_reset_sync u_power_on_reset (
    .clk       (ring_clk),
    .rst_in_n  (power_on_n),
    .rst_out_n (por_n)
  );

  // Stop conditions on fec_clk
  // These synchronizers have no reset, so that every condition, the fec reset
  // included, reaches the stop register only at a fec_clk edge and TREADY never
  // moves between edges. The release has no reset because a reset of the fec
  // side alone must not hold the lanes.
  fmap_sync2 u_fec_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (rst_fec_n),
    .q     (fec_running)
  );

  fmap_sync2 u_dsp_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (rst_dsp_n),
    .q     (dsp_running_fec)
  );

  fmap_sync2 u_release_fec_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (lane_release),
    .q     (release_fec)
  );

  fmap_sync2 u_clear_seen_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (lane_clear),
    .q     (clear_seen)
  );

  assign stop_next = !fec_running || !dsp_running_fec || !release_fec;

  // Ingress stop and reopening
  // The stop stays up until the lane clock has seen it, so a short reset pulse
  // still clears every lane's banks. The lanes raise in_busy one or two cycles
  // after in_stop, so TREADY stays closed for three cycles after the stop falls
  // to bridge that gap, and until the lane-clock clear has fallen too.
  always_ff @(posedge fec_clk) begin
    ingress_stop <= stop_next || (ingress_stop && !clear_seen);
    stop_history <= {stop_history[1:0], ingress_stop};
    lanes_busy <= |in_busy;
    ingress_open <= !ingress_stop && stop_history == 3'd0 && !lanes_busy && !clear_seen;
  end

  assign ingress_enable = !stop_next && !ingress_stop && ingress_open;

  // Bank clear on the lane clock
  // The calendar broadcasts it to every lane at the same edge, so every lane
  // drops its unread banks alike and none takes a bank the others lost.
  fmap_sync2 u_clear_lane_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (ingress_stop),
    .q     (stop_lane)
  );

  always_ff @(posedge lane_clk) begin
    lane_clear <= stop_lane;
  end

  // Lane hold, taken from the fec side
  fmap_sync2 u_release_lane_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (release_fec),
    .q     (release_lane)
  );

  // held rises three cycles after the hold register, which covers the lanes'
  // entry register and their own held flops.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      lane_hold <= 1'b1;
      held_history <= '1;
    end else begin
      lane_hold <= !release_lane;
      held_history <= {held_history[1:0], lane_hold};
    end
  end

  assign held = held_history[2];

endmodule
