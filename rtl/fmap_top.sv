// Top of the frame mapper. Eight lane partitions each take one encoder lane
// through a register slice, use a ping-pong pair of banks, and hand their egress
// words to the crossbar, which drives the four tributaries. The calendar
// broadcasts the slot to every lane, the ring head serves the control ring and
// the rate change, and the clock switch and test muxes drive the three roots.

module fmap_top (
  input  logic [255:0] s_axis0_tdata,
  input  logic         s_axis0_tvalid,
  input  logic         s_axis0_tlast,
  output logic         s_axis0_tready,

  input  logic [255:0] s_axis1_tdata,
  input  logic         s_axis1_tvalid,
  input  logic         s_axis1_tlast,
  output logic         s_axis1_tready,

  input  logic [255:0] s_axis2_tdata,
  input  logic         s_axis2_tvalid,
  input  logic         s_axis2_tlast,
  output logic         s_axis2_tready,

  input  logic [255:0] s_axis3_tdata,
  input  logic         s_axis3_tvalid,
  input  logic         s_axis3_tlast,
  output logic         s_axis3_tready,

  input  logic [255:0] s_axis4_tdata,
  input  logic         s_axis4_tvalid,
  input  logic         s_axis4_tlast,
  output logic         s_axis4_tready,

  input  logic [255:0] s_axis5_tdata,
  input  logic         s_axis5_tvalid,
  input  logic         s_axis5_tlast,
  output logic         s_axis5_tready,

  input  logic [255:0] s_axis6_tdata,
  input  logic         s_axis6_tvalid,
  input  logic         s_axis6_tlast,
  output logic         s_axis6_tready,

  input  logic [255:0] s_axis7_tdata,
  input  logic         s_axis7_tvalid,
  input  logic         s_axis7_tlast,
  output logic         s_axis7_tready,

  output logic [511:0] trib0_label,
  output logic         trib0_valid,
  output logic         trib0_sfm,

  output logic [511:0] trib1_label,
  output logic         trib1_valid,
  output logic         trib1_sfm,

  output logic [511:0] trib2_label,
  output logic         trib2_valid,
  output logic         trib2_sfm,

  output logic [511:0] trib3_label,
  output logic         trib3_valid,
  output logic         trib3_sfm,

  input  logic         sf_sync,

  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_flit,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_flit,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dsp_clk_a,
  input  logic         dsp_clk_b,
  input  logic         fec_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_fec_n,
  input  logic         rst_dsp_n,
  input  logic         rst_ring_n
);

  // Clock roots
  logic                   lane_clk_switched;
  logic                   lane_clk;
  logic                   fec_clk_root;
  logic                   ring_clk_root;
  logic                   clock_select;
  logic                   run_a;
  logic                   run_b;

  // Resets and hold
  logic                   lane_rst_n;
  logic                   ring_rst_n;
  logic                   mirror_rst_n;
  logic                   por_n;
  logic                   ingress_stop;
  logic                   ingress_enable;
  logic                   lane_hold;
  logic                   held;
  logic                   lane_release;

  // Ingress
  logic [7:0][255:0]      slice_data;
  logic [7:0]             slice_valid;
  logic [7:0]             slice_last;
  logic [7:0]             lane_in_ready;
  logic [7:0]             in_busy;

  // Banks
  logic [7:0][5:0]        bank_a_addr;
  logic [7:0]             bank_a_ce;
  logic [7:0]             bank_a_we;
  logic [7:0][255:0]      bank_a_wd;
  logic [7:0][255:0]      bank_a_rd;
  logic [7:0][5:0]        bank_b_addr;
  logic [7:0]             bank_b_ce;
  logic [7:0]             bank_b_we;
  logic [7:0][255:0]      bank_b_wd;
  logic [7:0][255:0]      bank_b_rd;

  // Calendar broadcast and egress
  logic                   cal_run;
  logic [6:0]             cal_slot;
  logic [3:0]             cal_frame;
  logic                   cal_data;
  logic                   cal_abort;
  logic                   cal_clear;
  logic                   lane_clear;
  logic [1:0]             rotation;
  logic [7:0]             bank_ready;
  logic [7:0][255:0]      eg_label;
  logic [7:0]             eg_valid;
  logic [7:0]             eg_sfm;
  logic [3:0][511:0]      trib_label;
  logic [3:0]             trib_valid;
  logic [3:0]             trib_sfm;

  // Counter mirror
  logic                   mirror_request;
  logic [2:0]             mirror_clear;
  logic                   mirror_acknowledge;
  logic                   mirror_running;
  logic [1:0]             mirror_rotation;
  logic [15:0]            mirror_sync_errors;
  logic [31:0]            mirror_data_frames;
  logic [31:0]            mirror_idle_frames;

  // Ring links, link i enters lane i and link 8 returns to the head
  logic [8:0]             ring_valid;
  logic [8:0][43:0]       ring_flit;
  logic [8:0]             ring_ready;

  // Scan
  logic [7:0][3:0]        lane_scan_in;
  logic [7:0][3:0]        lane_scan_out;

  // Clock switch and test muxes
  fmap_clk_switch u_clk_switch (
    .clk_a   (dsp_clk_a),
    .clk_b   (dsp_clk_b),
    .select  (clock_select),
    .clk_out (lane_clk_switched),
    .run_a   (run_a),
    .run_b   (run_b)
  );

  fmap_clk_test_mux u_lane_clk_mux (
    .clk_func  (lane_clk_switched),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  fmap_clk_test_mux u_fec_clk_mux (
    .clk_func  (fec_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fec_clk_root)
  );

  fmap_clk_test_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk_root)
  );

  // Resets, ingress stop and lane hold
  fmap_reset_ctrl u_reset_ctrl (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_fec_n      (rst_fec_n),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_release   (lane_release),
    .in_busy        (in_busy),
    .lane_rst_n     (lane_rst_n),
    .ring_rst_n     (ring_rst_n),
    .mirror_rst_n   (mirror_rst_n),
    .por_n          (por_n),
    .ingress_stop   (ingress_stop),
    .ingress_enable (ingress_enable),
    .lane_clear     (lane_clear),
    .lane_hold      (lane_hold),
    .held           (held)
  );

  // Ingress slices
  fmap_axis_slice u_slice0 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis0_tdata),
    .s_tvalid (s_axis0_tvalid),
    .s_tlast  (s_axis0_tlast),
    .s_tready (s_axis0_tready),
    .m_data   (slice_data[0]),
    .m_valid  (slice_valid[0]),
    .m_last   (slice_last[0]),
    .m_ready  (lane_in_ready[0])
  );

  fmap_axis_slice u_slice1 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis1_tdata),
    .s_tvalid (s_axis1_tvalid),
    .s_tlast  (s_axis1_tlast),
    .s_tready (s_axis1_tready),
    .m_data   (slice_data[1]),
    .m_valid  (slice_valid[1]),
    .m_last   (slice_last[1]),
    .m_ready  (lane_in_ready[1])
  );

  fmap_axis_slice u_slice2 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis2_tdata),
    .s_tvalid (s_axis2_tvalid),
    .s_tlast  (s_axis2_tlast),
    .s_tready (s_axis2_tready),
    .m_data   (slice_data[2]),
    .m_valid  (slice_valid[2]),
    .m_last   (slice_last[2]),
    .m_ready  (lane_in_ready[2])
  );

  fmap_axis_slice u_slice3 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis3_tdata),
    .s_tvalid (s_axis3_tvalid),
    .s_tlast  (s_axis3_tlast),
    .s_tready (s_axis3_tready),
    .m_data   (slice_data[3]),
    .m_valid  (slice_valid[3]),
    .m_last   (slice_last[3]),
    .m_ready  (lane_in_ready[3])
  );

  fmap_axis_slice u_slice4 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis4_tdata),
    .s_tvalid (s_axis4_tvalid),
    .s_tlast  (s_axis4_tlast),
    .s_tready (s_axis4_tready),
    .m_data   (slice_data[4]),
    .m_valid  (slice_valid[4]),
    .m_last   (slice_last[4]),
    .m_ready  (lane_in_ready[4])
  );

  fmap_axis_slice u_slice5 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis5_tdata),
    .s_tvalid (s_axis5_tvalid),
    .s_tlast  (s_axis5_tlast),
    .s_tready (s_axis5_tready),
    .m_data   (slice_data[5]),
    .m_valid  (slice_valid[5]),
    .m_last   (slice_last[5]),
    .m_ready  (lane_in_ready[5])
  );

  fmap_axis_slice u_slice6 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis6_tdata),
    .s_tvalid (s_axis6_tvalid),
    .s_tlast  (s_axis6_tlast),
    .s_tready (s_axis6_tready),
    .m_data   (slice_data[6]),
    .m_valid  (slice_valid[6]),
    .m_last   (slice_last[6]),
    .m_ready  (lane_in_ready[6])
  );

  fmap_axis_slice u_slice7 (
    .clk      (fec_clk_root),
    .clear    (ingress_stop),
    .enable   (ingress_enable),
    .s_tdata  (s_axis7_tdata),
    .s_tvalid (s_axis7_tvalid),
    .s_tlast  (s_axis7_tlast),
    .s_tready (s_axis7_tready),
    .m_data   (slice_data[7]),
    .m_valid  (slice_valid[7]),
    .m_last   (slice_last[7]),
    .m_ready  (lane_in_ready[7])
  );

  // Lanes
  fmap_lane u_lane0 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd0),
    .in_valid       (slice_valid[0]),
    .in_data        (slice_data[0]),
    .in_last        (slice_last[0]),
    .in_ready       (lane_in_ready[0]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[0]),
    .bank_a_addr    (bank_a_addr[0]),
    .bank_a_ce      (bank_a_ce[0]),
    .bank_a_we      (bank_a_we[0]),
    .bank_a_wd      (bank_a_wd[0]),
    .bank_a_rd      (bank_a_rd[0]),
    .bank_b_addr    (bank_b_addr[0]),
    .bank_b_ce      (bank_b_ce[0]),
    .bank_b_we      (bank_b_we[0]),
    .bank_b_wd      (bank_b_wd[0]),
    .bank_b_rd      (bank_b_rd[0]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[0]),
    .eg_label       (eg_label[0]),
    .eg_valid       (eg_valid[0]),
    .eg_sfm         (eg_sfm[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_flit   (ring_flit[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_flit  (ring_flit[1]),
    .ring_out_ready (ring_ready[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[0]),
    .scan_out       (lane_scan_out[0])
  );

  fmap_lane u_lane1 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd1),
    .in_valid       (slice_valid[1]),
    .in_data        (slice_data[1]),
    .in_last        (slice_last[1]),
    .in_ready       (lane_in_ready[1]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[1]),
    .bank_a_addr    (bank_a_addr[1]),
    .bank_a_ce      (bank_a_ce[1]),
    .bank_a_we      (bank_a_we[1]),
    .bank_a_wd      (bank_a_wd[1]),
    .bank_a_rd      (bank_a_rd[1]),
    .bank_b_addr    (bank_b_addr[1]),
    .bank_b_ce      (bank_b_ce[1]),
    .bank_b_we      (bank_b_we[1]),
    .bank_b_wd      (bank_b_wd[1]),
    .bank_b_rd      (bank_b_rd[1]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[1]),
    .eg_label       (eg_label[1]),
    .eg_valid       (eg_valid[1]),
    .eg_sfm         (eg_sfm[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_flit   (ring_flit[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_flit  (ring_flit[2]),
    .ring_out_ready (ring_ready[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[1]),
    .scan_out       (lane_scan_out[1])
  );

  fmap_lane u_lane2 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd2),
    .in_valid       (slice_valid[2]),
    .in_data        (slice_data[2]),
    .in_last        (slice_last[2]),
    .in_ready       (lane_in_ready[2]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[2]),
    .bank_a_addr    (bank_a_addr[2]),
    .bank_a_ce      (bank_a_ce[2]),
    .bank_a_we      (bank_a_we[2]),
    .bank_a_wd      (bank_a_wd[2]),
    .bank_a_rd      (bank_a_rd[2]),
    .bank_b_addr    (bank_b_addr[2]),
    .bank_b_ce      (bank_b_ce[2]),
    .bank_b_we      (bank_b_we[2]),
    .bank_b_wd      (bank_b_wd[2]),
    .bank_b_rd      (bank_b_rd[2]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[2]),
    .eg_label       (eg_label[2]),
    .eg_valid       (eg_valid[2]),
    .eg_sfm         (eg_sfm[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_flit   (ring_flit[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_flit  (ring_flit[3]),
    .ring_out_ready (ring_ready[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[2]),
    .scan_out       (lane_scan_out[2])
  );

  fmap_lane u_lane3 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd3),
    .in_valid       (slice_valid[3]),
    .in_data        (slice_data[3]),
    .in_last        (slice_last[3]),
    .in_ready       (lane_in_ready[3]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[3]),
    .bank_a_addr    (bank_a_addr[3]),
    .bank_a_ce      (bank_a_ce[3]),
    .bank_a_we      (bank_a_we[3]),
    .bank_a_wd      (bank_a_wd[3]),
    .bank_a_rd      (bank_a_rd[3]),
    .bank_b_addr    (bank_b_addr[3]),
    .bank_b_ce      (bank_b_ce[3]),
    .bank_b_we      (bank_b_we[3]),
    .bank_b_wd      (bank_b_wd[3]),
    .bank_b_rd      (bank_b_rd[3]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[3]),
    .eg_label       (eg_label[3]),
    .eg_valid       (eg_valid[3]),
    .eg_sfm         (eg_sfm[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_flit   (ring_flit[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_flit  (ring_flit[4]),
    .ring_out_ready (ring_ready[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[3]),
    .scan_out       (lane_scan_out[3])
  );

  fmap_lane u_lane4 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd4),
    .in_valid       (slice_valid[4]),
    .in_data        (slice_data[4]),
    .in_last        (slice_last[4]),
    .in_ready       (lane_in_ready[4]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[4]),
    .bank_a_addr    (bank_a_addr[4]),
    .bank_a_ce      (bank_a_ce[4]),
    .bank_a_we      (bank_a_we[4]),
    .bank_a_wd      (bank_a_wd[4]),
    .bank_a_rd      (bank_a_rd[4]),
    .bank_b_addr    (bank_b_addr[4]),
    .bank_b_ce      (bank_b_ce[4]),
    .bank_b_we      (bank_b_we[4]),
    .bank_b_wd      (bank_b_wd[4]),
    .bank_b_rd      (bank_b_rd[4]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[4]),
    .eg_label       (eg_label[4]),
    .eg_valid       (eg_valid[4]),
    .eg_sfm         (eg_sfm[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_flit   (ring_flit[4]),
    .ring_in_ready  (ring_ready[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_flit  (ring_flit[5]),
    .ring_out_ready (ring_ready[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[4]),
    .scan_out       (lane_scan_out[4])
  );

  fmap_lane u_lane5 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd5),
    .in_valid       (slice_valid[5]),
    .in_data        (slice_data[5]),
    .in_last        (slice_last[5]),
    .in_ready       (lane_in_ready[5]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[5]),
    .bank_a_addr    (bank_a_addr[5]),
    .bank_a_ce      (bank_a_ce[5]),
    .bank_a_we      (bank_a_we[5]),
    .bank_a_wd      (bank_a_wd[5]),
    .bank_a_rd      (bank_a_rd[5]),
    .bank_b_addr    (bank_b_addr[5]),
    .bank_b_ce      (bank_b_ce[5]),
    .bank_b_we      (bank_b_we[5]),
    .bank_b_wd      (bank_b_wd[5]),
    .bank_b_rd      (bank_b_rd[5]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[5]),
    .eg_label       (eg_label[5]),
    .eg_valid       (eg_valid[5]),
    .eg_sfm         (eg_sfm[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_flit   (ring_flit[5]),
    .ring_in_ready  (ring_ready[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_flit  (ring_flit[6]),
    .ring_out_ready (ring_ready[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[5]),
    .scan_out       (lane_scan_out[5])
  );

  fmap_lane u_lane6 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd6),
    .in_valid       (slice_valid[6]),
    .in_data        (slice_data[6]),
    .in_last        (slice_last[6]),
    .in_ready       (lane_in_ready[6]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[6]),
    .bank_a_addr    (bank_a_addr[6]),
    .bank_a_ce      (bank_a_ce[6]),
    .bank_a_we      (bank_a_we[6]),
    .bank_a_wd      (bank_a_wd[6]),
    .bank_a_rd      (bank_a_rd[6]),
    .bank_b_addr    (bank_b_addr[6]),
    .bank_b_ce      (bank_b_ce[6]),
    .bank_b_we      (bank_b_we[6]),
    .bank_b_wd      (bank_b_wd[6]),
    .bank_b_rd      (bank_b_rd[6]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[6]),
    .eg_label       (eg_label[6]),
    .eg_valid       (eg_valid[6]),
    .eg_sfm         (eg_sfm[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_flit   (ring_flit[6]),
    .ring_in_ready  (ring_ready[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_flit  (ring_flit[7]),
    .ring_out_ready (ring_ready[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[6]),
    .scan_out       (lane_scan_out[6])
  );

  fmap_lane u_lane7 (
    .lane_clk       (lane_clk),
    .fec_clk        (fec_clk_root),
    .ring_clk       (ring_clk_root),
    .rst_dsp_n      (rst_dsp_n),
    .rst_ring_n     (rst_ring_n),
    .lane_id        (3'd7),
    .in_valid       (slice_valid[7]),
    .in_data        (slice_data[7]),
    .in_last        (slice_last[7]),
    .in_ready       (lane_in_ready[7]),
    .in_stop        (ingress_stop),
    .in_busy        (in_busy[7]),
    .bank_a_addr    (bank_a_addr[7]),
    .bank_a_ce      (bank_a_ce[7]),
    .bank_a_we      (bank_a_we[7]),
    .bank_a_wd      (bank_a_wd[7]),
    .bank_a_rd      (bank_a_rd[7]),
    .bank_b_addr    (bank_b_addr[7]),
    .bank_b_ce      (bank_b_ce[7]),
    .bank_b_we      (bank_b_we[7]),
    .bank_b_wd      (bank_b_wd[7]),
    .bank_b_rd      (bank_b_rd[7]),
    .cal_run        (cal_run),
    .cal_slot       (cal_slot),
    .cal_frame      (cal_frame),
    .cal_data       (cal_data),
    .cal_abort      (cal_abort),
    .cal_clear      (cal_clear),
    .cal_hold       (lane_hold),
    .bank_ready     (bank_ready[7]),
    .eg_label       (eg_label[7]),
    .eg_valid       (eg_valid[7]),
    .eg_sfm         (eg_sfm[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_flit   (ring_flit[7]),
    .ring_in_ready  (ring_ready[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_flit  (ring_flit[8]),
    .ring_out_ready (ring_ready[8]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan_in[7]),
    .scan_out       (lane_scan_out[7])
  );

  // Banks, A above and B below each lane
  fmap_bank u_bank0_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[0]),
    .ce   (bank_a_ce[0]),
    .we   (bank_a_we[0]),
    .wd   (bank_a_wd[0]),
    .rd   (bank_a_rd[0])
  );

  fmap_bank u_bank0_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[0]),
    .ce   (bank_b_ce[0]),
    .we   (bank_b_we[0]),
    .wd   (bank_b_wd[0]),
    .rd   (bank_b_rd[0])
  );

  fmap_bank u_bank1_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[1]),
    .ce   (bank_a_ce[1]),
    .we   (bank_a_we[1]),
    .wd   (bank_a_wd[1]),
    .rd   (bank_a_rd[1])
  );

  fmap_bank u_bank1_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[1]),
    .ce   (bank_b_ce[1]),
    .we   (bank_b_we[1]),
    .wd   (bank_b_wd[1]),
    .rd   (bank_b_rd[1])
  );

  fmap_bank u_bank2_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[2]),
    .ce   (bank_a_ce[2]),
    .we   (bank_a_we[2]),
    .wd   (bank_a_wd[2]),
    .rd   (bank_a_rd[2])
  );

  fmap_bank u_bank2_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[2]),
    .ce   (bank_b_ce[2]),
    .we   (bank_b_we[2]),
    .wd   (bank_b_wd[2]),
    .rd   (bank_b_rd[2])
  );

  fmap_bank u_bank3_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[3]),
    .ce   (bank_a_ce[3]),
    .we   (bank_a_we[3]),
    .wd   (bank_a_wd[3]),
    .rd   (bank_a_rd[3])
  );

  fmap_bank u_bank3_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[3]),
    .ce   (bank_b_ce[3]),
    .we   (bank_b_we[3]),
    .wd   (bank_b_wd[3]),
    .rd   (bank_b_rd[3])
  );

  fmap_bank u_bank4_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[4]),
    .ce   (bank_a_ce[4]),
    .we   (bank_a_we[4]),
    .wd   (bank_a_wd[4]),
    .rd   (bank_a_rd[4])
  );

  fmap_bank u_bank4_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[4]),
    .ce   (bank_b_ce[4]),
    .we   (bank_b_we[4]),
    .wd   (bank_b_wd[4]),
    .rd   (bank_b_rd[4])
  );

  fmap_bank u_bank5_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[5]),
    .ce   (bank_a_ce[5]),
    .we   (bank_a_we[5]),
    .wd   (bank_a_wd[5]),
    .rd   (bank_a_rd[5])
  );

  fmap_bank u_bank5_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[5]),
    .ce   (bank_b_ce[5]),
    .we   (bank_b_we[5]),
    .wd   (bank_b_wd[5]),
    .rd   (bank_b_rd[5])
  );

  fmap_bank u_bank6_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[6]),
    .ce   (bank_a_ce[6]),
    .we   (bank_a_we[6]),
    .wd   (bank_a_wd[6]),
    .rd   (bank_a_rd[6])
  );

  fmap_bank u_bank6_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[6]),
    .ce   (bank_b_ce[6]),
    .we   (bank_b_we[6]),
    .wd   (bank_b_wd[6]),
    .rd   (bank_b_rd[6])
  );

  fmap_bank u_bank7_a (
    .clk  (lane_clk),
    .addr (bank_a_addr[7]),
    .ce   (bank_a_ce[7]),
    .we   (bank_a_we[7]),
    .wd   (bank_a_wd[7]),
    .rd   (bank_a_rd[7])
  );

  fmap_bank u_bank7_b (
    .clk  (lane_clk),
    .addr (bank_b_addr[7]),
    .ce   (bank_b_ce[7]),
    .we   (bank_b_we[7]),
    .wd   (bank_b_wd[7]),
    .rd   (bank_b_rd[7])
  );

  // Calendar
  fmap_calendar u_calendar (
    .clk                (lane_clk),
    .rst_n              (lane_rst_n),
    .mirror_rst_n       (mirror_rst_n),
    .hold               (lane_hold),
    .clear              (lane_clear),
    .sf_sync            (sf_sync),
    .bank_ready         (bank_ready),
    .cal_run            (cal_run),
    .cal_slot           (cal_slot),
    .cal_frame          (cal_frame),
    .cal_data           (cal_data),
    .cal_abort          (cal_abort),
    .cal_clear          (cal_clear),
    .rotation           (rotation),
    .mirror_request     (mirror_request),
    .mirror_clear       (mirror_clear),
    .mirror_acknowledge (mirror_acknowledge),
    .mirror_running     (mirror_running),
    .mirror_rotation    (mirror_rotation),
    .mirror_sync_errors (mirror_sync_errors),
    .mirror_data_frames (mirror_data_frames),
    .mirror_idle_frames (mirror_idle_frames)
  );

  // Crossbar and tributary registers
  fmap_xbar u_xbar (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .hold       (lane_hold),
    .rotation   (rotation),
    .eg_label   (eg_label),
    .eg_valid   (eg_valid),
    .eg_sfm     (eg_sfm),
    .trib_label (trib_label),
    .trib_valid (trib_valid),
    .trib_sfm   (trib_sfm)
  );

  assign trib0_label = trib_label[0];
  assign trib0_valid = trib_valid[0];
  assign trib0_sfm = trib_sfm[0];
  assign trib1_label = trib_label[1];
  assign trib1_valid = trib_valid[1];
  assign trib1_sfm = trib_sfm[1];
  assign trib2_label = trib_label[2];
  assign trib2_valid = trib_valid[2];
  assign trib2_sfm = trib_sfm[2];
  assign trib3_label = trib_label[3];
  assign trib3_valid = trib_valid[3];
  assign trib3_sfm = trib_sfm[3];

  // Ring head
  fmap_ring_head u_ring_head (
    .clk                (ring_clk_root),
    .rst_n              (ring_rst_n),
    .por_n              (por_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_flit       (ring_in_flit),
    .ring_in_ready      (ring_in_ready),
    .ring_out_valid     (ring_out_valid),
    .ring_out_flit      (ring_out_flit),
    .ring_out_ready     (ring_out_ready),
    .lane_in_valid      (ring_valid[0]),
    .lane_in_flit       (ring_flit[0]),
    .lane_in_ready      (ring_ready[0]),
    .lane_out_valid     (ring_valid[8]),
    .lane_out_flit      (ring_flit[8]),
    .lane_out_ready     (ring_ready[8]),
    .lane_release       (lane_release),
    .clock_select       (clock_select),
    .held               (held),
    .run_a              (run_a),
    .run_b              (run_b),
    .mirror_request     (mirror_request),
    .mirror_clear       (mirror_clear),
    .mirror_acknowledge (mirror_acknowledge),
    .mirror_running     (mirror_running),
    .mirror_rotation    (mirror_rotation),
    .mirror_sync_errors (mirror_sync_errors),
    .mirror_data_frames (mirror_data_frames),
    .mirror_idle_frames (mirror_idle_frames)
  );

  // Scan chains
  // Chain c runs through lane c / 2, its chains 2 (c mod 2) and 2 (c mod 2) + 1.
  // The top's own segments and the lockup latches are added in the back end,
  // ahead of these gates. A lane's scan inputs and the block's scan outputs
  // take their chain only in scan mode and rest at 0 otherwise, so that the
  // chain wires into the lanes and out of the block stay quiet in the
  // functional modes.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      lane_scan_in[c / 2][2 * (c % 2)] = scan_mode & scan_in[c];
      lane_scan_in[c / 2][2 * (c % 2) + 1] = scan_mode & lane_scan_out[c / 2][2 * (c % 2)];
      scan_out[c] = scan_mode & lane_scan_out[c / 2][2 * (c % 2) + 1];
    end
  end

endmodule
