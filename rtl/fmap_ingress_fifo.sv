// Ingress FIFO from fec_clk to the lane clock, with a clock gate on each entry.
// Pointers count modulo 2 x DEPTH and cross as the Gray code of n + 8 - DEPTH,
// which changes one bit per step, the wrap included. An ingress stop clears
// both sides, and in_busy stays high until the lane clock has acknowledged its
// clear and released it again.

module fmap_ingress_fifo #(
  parameter int DEPTH = 6
) (
  input  logic         fec_clk,
  input  logic         lane_clk,
  input  logic         lane_reset,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  input  logic         in_stop,
  output logic         in_busy,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         pop,
  output logic         read_clear
);

  localparam int STATES = 2 * DEPTH;

  function automatic logic [3:0] pointer_code(int value);
    int shifted;
    shifted = value + 8 - DEPTH;
    return 4'(shifted ^ (shifted >> 1));
  endfunction

  function automatic logic [3:0] code_step(logic [3:0] code, int distance);
    code_step = code;
    for (int value = 0; value < STATES; value++) begin
      if (code == pointer_code(value)) begin
        code_step = pointer_code((value + distance) % STATES);
      end
    end
  endfunction

  logic [256:0] selected [DEPTH];

  // Write side

  logic             write;
  logic             write_clear;
  logic [3:0]       write_code;
  logic [DEPTH-1:0] write_select;
  logic [3:0]       read_code_fec;
  logic [3:0]       full_code;
  logic             full_if_write;
  logic             full_if_idle;
  logic             full_next;
  logic             stop_request;
  logic             clear_ack_fec;
  logic             busy_next;

  assign write = in_valid && in_ready;
  assign write_clear = in_busy;

  assign full_code = code_step(read_code_fec, DEPTH);
  assign full_if_write = (code_step(write_code, 1) == full_code);
  assign full_if_idle = (write_code == full_code);
  assign full_next = write ? full_if_write : full_if_idle;

  assign busy_next = in_stop || stop_request || clear_ack_fec;

  always_ff @(posedge fec_clk) begin
    if (write_clear) begin
      write_code <= pointer_code(0);
      write_select <= DEPTH'(1);
    end else if (write) begin
      write_code <= code_step(write_code, 1);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // The stop request stays up until the lane clock has acknowledged it, so a
  // short in_stop pulse cannot be lost in the crossing. The fec side has no
  // reset of its own: it is cleared only through in_stop, which the top raises
  // no earlier than the edge at which TREADY falls.
  always_ff @(posedge fec_clk) begin
    stop_request <= in_stop || (stop_request && !clear_ack_fec);
    in_busy <= busy_next;
    in_ready <= !busy_next && (write_clear || !full_next);
  end

  logic [DEPTH-1:0] read_select;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [256:0] stored;

    fmap_clock_gate u_gate (
      .clk         (fec_clk),
      .enable      (write && write_select[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_last, in_data};
    end

    assign selected[entry] = stored & {257{read_select[entry]}};
  end

  // Crossings

  logic [3:0] read_code;
  logic [3:0] write_code_lane;
  logic       stop_lane;
  logic       clear_ack;

  fmap_sync2 #(.WIDTH(4)) u_write_code_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (write_code),
    .q     (write_code_lane)
  );

  fmap_sync2 #(.WIDTH(4)) u_read_code_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (read_code),
    .q     (read_code_fec)
  );

  fmap_sync2 u_stop_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (stop_request),
    .q     (stop_lane)
  );

  fmap_sync2 u_clear_ack_sync (
    .clk   (fec_clk),
    .rst_n (1'b1),
    .d     (clear_ack),
    .q     (clear_ack_fec)
  );

  // Read side

  logic [256:0] read_word;

  // The read side clears only on the stop, never on the lane's own reset,
  // so nothing behind TREADY resets while TREADY can still be high.
  assign read_clear = stop_lane;
  assign out_valid = (read_code != write_code_lane) && !read_clear;

  always_ff @(posedge lane_clk) begin
    if (read_clear) begin
      read_code <= pointer_code(0);
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_code <= code_step(read_code, 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // The acknowledge is low while the lane-clock domain is in reset, so the
  // write side waits until the read side is running again.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= stop_lane;
    end
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | selected[entry];
    end
  end

  assign out_last = read_word[256];
  assign out_data = read_word[255:0];

  // Pointer code steps

  // Checked only from a code of the sequence, so that a simulation from a
  // random start, before the first stop has cleared the pointers, is not
  // judged.
  function automatic logic code_valid(logic [3:0] code);
    code_valid = 1'b0;
    for (int value = 0; value < STATES; value++) begin
      if (code == pointer_code(value)) begin
        code_valid = 1'b1;
      end
    end
  endfunction

  write_code_one_bit: assert property (
    @(posedge fec_clk) disable iff (in_busy !== 1'b0)
    !$past(write_clear) && code_valid($past(write_code)) |-> $onehot0(write_code ^ $past(write_code))
  );

  read_code_one_bit: assert property (
    @(posedge lane_clk) disable iff (read_clear !== 1'b0)
    !$past(read_clear) && code_valid($past(read_code)) |-> $onehot0(read_code ^ $past(read_code))
  );

endmodule
