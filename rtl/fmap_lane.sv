// Lane partition. Beats cross from fec_clk in the ingress FIFO and are written
// in arrival order into one bank of the lane's ping-pong pair, while the other
// bank is read in diagonal order during a data frame. Each word read is
// rotated along the diagonal, and the inserter puts it, a pilot or a training
// word into the egress register for the slot that the calendar broadcast
// shows.

module fmap_lane #(
  parameter int DEPTH = 7
) (
  input  logic         lane_clk,
  input  logic         fec_clk,
  input  logic         ring_clk,
  input  logic         rst_dsp_n,
  input  logic         rst_ring_n,
  input  logic [2:0]   lane_id,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  input  logic         in_stop,
  output logic         in_busy,

  output logic [5:0]   bank_a_addr,
  output logic         bank_a_ce,
  output logic         bank_a_we,
  output logic [255:0] bank_a_wd,
  input  logic [255:0] bank_a_rd,
  output logic [5:0]   bank_b_addr,
  output logic         bank_b_ce,
  output logic         bank_b_we,
  output logic [255:0] bank_b_wd,
  input  logic [255:0] bank_b_rd,

  input  logic         cal_run,
  input  logic [6:0]   cal_slot,
  input  logic [3:0]   cal_frame,
  input  logic         cal_data,
  input  logic         cal_abort,
  input  logic         cal_clear,
  input  logic         cal_hold,
  output logic         bank_ready,

  output logic [255:0] eg_label,
  output logic         eg_valid,
  output logic         eg_sfm,

  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_flit,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_flit,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // Resets

  logic lane_rst_n;
  logic ring_rst_n;

  fmap_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (lane_rst_n)
  );

  fmap_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_rst_n)
  );

  // Calendar broadcast

  logic       broadcast_run;
  logic [6:0] broadcast_slot;
  logic [3:0] broadcast_frame;
  logic       broadcast_data;
  logic       broadcast_abort;
  logic       broadcast_clear;
  logic       broadcast_hold;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      broadcast_run <= 1'b0;
      broadcast_slot <= '0;
      broadcast_frame <= '0;
      broadcast_data <= 1'b0;
      broadcast_abort <= 1'b0;
      broadcast_clear <= 1'b1;
      broadcast_hold <= 1'b0;
    end else begin
      broadcast_run <= cal_run;
      broadcast_slot <= cal_slot;
      broadcast_frame <= cal_frame;
      broadcast_data <= cal_data;
      broadcast_abort <= cal_abort;
      broadcast_clear <= cal_clear;
      broadcast_hold <= cal_hold;
    end
  end

  logic lane_reset;

  assign lane_reset = !lane_rst_n || broadcast_hold;

  // Ingress FIFO and row writer

  logic         fifo_valid;
  logic [255:0] fifo_data;
  logic         fifo_last;
  logic         pop;
  logic         read_clear;

  fmap_ingress_fifo #(.DEPTH(DEPTH)) u_fifo (
    .fec_clk     (fec_clk),
    .lane_clk    (lane_clk),
    .lane_reset  (lane_reset),
    .test_enable (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .in_stop     (in_stop),
    .in_busy     (in_busy),
    .out_valid   (fifo_valid),
    .out_data    (fifo_data),
    .out_last    (fifo_last),
    .pop         (pop),
    .read_clear  (read_clear)
  );

  logic        write_bank;
  logic [5:0]  write_address;
  logic        take;
  logic        release_valid;
  logic        release_bank;
  logic        oldest_full;
  logic [1:0]  full_count;
  logic [1:0]  bank_reading;
  logic [15:0] row_bad_a;
  logic [15:0] row_bad_b;
  logic        clear_framing;
  logic        clear_rows;
  logic [15:0] framing_errors;
  logic [31:0] rows;

  fmap_row_writer u_writer (
    .lane_clk       (lane_clk),
    .lane_reset     (lane_reset),
    .read_clear     (read_clear),
    .bank_clear     (broadcast_clear),
    .fifo_valid     (fifo_valid),
    .fifo_last      (fifo_last),
    .pop            (pop),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .take           (take),
    .take_bank      (oldest_full),
    .release_bank   (release_bank),
    .release_valid  (release_valid),
    .oldest_full    (oldest_full),
    .full_count     (full_count),
    .bank_reading   (bank_reading),
    .row_bad_a      (row_bad_a),
    .row_bad_b      (row_bad_b),
    .clear_framing  (clear_framing),
    .clear_rows     (clear_rows),
    .framing_errors (framing_errors),
    .rows           (rows)
  );

  // Diagonal reader

  logic [7:0] rot_offset_lane;
  logic       config_landed;
  logic       issue;
  logic       issue_bank;
  logic [5:0] issue_address;
  logic       select_bank;
  logic       word_keep;
  logic [7:0] word_amount;
  logic       block_active;

  fmap_diag_reader u_reader (
    .lane_clk      (lane_clk),
    .lane_reset    (lane_reset),
    .cal_run       (broadcast_run),
    .cal_slot      (broadcast_slot),
    .cal_data      (broadcast_data),
    .cal_abort     (broadcast_abort),
    .cal_clear     (broadcast_clear),
    .lane_id       (lane_id),
    .rot_offset    (rot_offset_lane),
    .full_count    (full_count),
    .oldest_full   (oldest_full),
    .row_bad_a     (row_bad_a),
    .row_bad_b     (row_bad_b),
    .take          (take),
    .block_active  (block_active),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .issue         (issue),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .select_bank   (select_bank),
    .word_keep     (word_keep),
    .word_amount   (word_amount)
  );

  // Bank ports

  logic [255:0] write_data;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      bank_a_addr <= '0;
      bank_a_ce <= 1'b0;
      bank_a_we <= 1'b0;
    end else if (issue && !issue_bank) begin
      bank_a_addr <= issue_address;
      bank_a_ce <= 1'b1;
      bank_a_we <= 1'b0;
    end else if (pop && !write_bank) begin
      bank_a_addr <= write_address;
      bank_a_ce <= 1'b1;
      bank_a_we <= 1'b1;
    end else begin
      bank_a_ce <= 1'b0;
      bank_a_we <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      bank_b_addr <= '0;
      bank_b_ce <= 1'b0;
      bank_b_we <= 1'b0;
    end else if (issue && issue_bank) begin
      bank_b_addr <= issue_address;
      bank_b_ce <= 1'b1;
      bank_b_we <= 1'b0;
    end else if (pop && write_bank) begin
      bank_b_addr <= write_address;
      bank_b_ce <= 1'b1;
      bank_b_we <= 1'b1;
    end else begin
      bank_b_ce <= 1'b0;
      bank_b_we <= 1'b0;
    end
  end

  // One register drives the write data of both banks. It loads only on a pop,
  // because the FIFO entry under the read pointer may be changing otherwise.
  always_ff @(posedge lane_clk) begin
    if (pop) begin
      write_data <= fifo_data;
    end
  end

  assign bank_a_wd = write_data;
  assign bank_b_wd = write_data;

  // Bank read register

  logic [255:0] bank_read;

  always_ff @(posedge lane_clk) begin
    bank_read <= select_bank ? bank_b_rd : bank_a_rd;
  end

  // Rotation, pilots and egress

  logic [255:0] rotated;
  logic         superframe_start;
  logic         take_pilot;
  logic         take_training;
  logic [127:0] pilot_bits;
  logic [127:0] training_bits;

  fmap_rotator u_rotator (
    .lane_clk (lane_clk),
    .data_in  (bank_read),
    .keep     (word_keep),
    .amount   (word_amount),
    .data_out (rotated)
  );

  fmap_pilot_gen u_pilot_gen (
    .lane_clk         (lane_clk),
    .lane_reset       (lane_reset),
    .lane_id          (lane_id),
    .superframe_start (superframe_start),
    .take_pilot       (take_pilot),
    .take_training    (take_training),
    .pilot_bits       (pilot_bits),
    .training_bits    (training_bits)
  );

  fmap_inserter u_inserter (
    .lane_clk         (lane_clk),
    .lane_reset       (lane_reset),
    .cal_run          (broadcast_run),
    .cal_slot         (broadcast_slot),
    .cal_frame        (broadcast_frame),
    .data_frame       (block_active),
    .data_word        (rotated),
    .pilot_bits       (pilot_bits),
    .training_bits    (training_bits),
    .superframe_start (superframe_start),
    .take_pilot       (take_pilot),
    .take_training    (take_training),
    .eg_label         (eg_label),
    .eg_valid         (eg_valid),
    .eg_sfm           (eg_sfm)
  );

  // A full bank is reported only once the configuration has landed, and not
  // for the bank that the reader takes in this cycle.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= config_landed && !read_clear && !broadcast_clear && ((full_count == 2'd2) || ((full_count == 2'd1) && !take));
    end
  end

  // Ring node

  fmap_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_reset      (lane_reset),
    .lane_id         (lane_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_in_ready   (ring_in_ready),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .ring_out_ready  (ring_out_ready),
    .in_busy         (in_busy),
    .framing_errors  (framing_errors),
    .rows            (rows),
    .full_count      (full_count),
    .rot_offset_lane (rot_offset_lane),
    .config_landed   (config_landed),
    .clear_framing   (clear_framing),
    .clear_rows      (clear_rows)
  );

  // Bank ownership, checked once the lane clock has seen its reset

  bank_a_not_written_while_read: assert property (
    @(posedge lane_clk) disable iff (lane_reset !== 1'b0)
    !(bank_a_ce && bank_a_we && bank_reading[0])
  );

  bank_b_not_written_while_read: assert property (
    @(posedge lane_clk) disable iff (lane_reset !== 1'b0)
    !(bank_b_ce && bank_b_we && bank_reading[1])
  );

  ports_on_different_banks: assert property (
    @(posedge lane_clk) disable iff (lane_reset !== 1'b0)
    !(issue && pop && (issue_bank == write_bank))
  );

endmodule
