// Row writer. It pops beats into the bank being filled, four beats to a row,
// and flags every row of a bad group so that the reader sends it as zeros. A
// bad group keeps its row places, up to an early TLAST or, past a fourth beat
// without TLAST, up to the next one. It also keeps the state of both banks and
// moves to the other bank as soon as its own is full.

module fmap_row_writer (
  input  logic         lane_clk,
  input  logic         lane_reset,
  input  logic         read_clear,
  input  logic         bank_clear,

  input  logic         fifo_valid,
  input  logic         fifo_last,
  output logic         pop,
  output logic         write_bank,
  output logic [5:0]   write_address,

  input  logic         take,
  input  logic         take_bank,
  input  logic         release_bank,
  input  logic         release_valid,
  output logic         oldest_full,
  output logic [1:0]   full_count,
  output logic [1:0]   bank_reading,
  output logic [15:0]  row_bad_a,
  output logic [15:0]  row_bad_b,

  input  logic         clear_framing,
  input  logic         clear_rows,
  output logic [15:0]  framing_errors,
  output logic [31:0]  rows
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic [1:0] bank_state [2];
  logic       first_full;

  // Row assembly

  logic [1:0] beat;
  logic [3:0] row;
  logic       in_bad_group;
  logic       filling;
  logic       row_end;
  logic       early_last;
  logic       missing_last;
  logic       row_bad;
  logic       bank_done;
  logic       framing_event;
  logic       ingress_clear;

  // The FIFO's own clear restarts the writer and drops the bank being filled.
  // Full banks are dropped only by the calendar's clear, which reaches every
  // lane at the same edge, so the lanes never disagree on a full bank.
  assign ingress_clear = read_clear || bank_clear;

  assign filling = (bank_state[write_bank] == FILLING);
  assign pop = fifo_valid && filling;
  assign write_address = {row, beat};

  assign early_last = fifo_last && (beat != 2'd3);
  assign missing_last = !fifo_last && (beat == 2'd3);
  assign row_end = pop && (fifo_last || (beat == 2'd3));
  assign row_bad = in_bad_group || early_last || missing_last;
  assign bank_done = row_end && (row == 4'd15);
  assign framing_event = pop && !in_bad_group && (early_last || missing_last);

  always_ff @(posedge lane_clk) begin
    if (ingress_clear) begin
      beat <= 2'd0;
      row <= 4'd0;
      in_bad_group <= 1'b0;
    end else if (row_end) begin
      beat <= 2'd0;
      row <= row + 4'd1;
      in_bad_group <= !fifo_last;
    end else if (pop) begin
      beat <= beat + 2'd1;
    end
  end

  // The flags of a bank being read must outlive an ingress clear, so they
  // reset only when the lane clock is in reset as well.
  always_ff @(posedge lane_clk) begin
    if (lane_reset && ingress_clear) begin
      row_bad_a <= '0;
      row_bad_b <= '0;
    end else if (row_end) begin
      if (write_bank) begin
        row_bad_b[row] <= row_bad;
      end else begin
        row_bad_a[row] <= row_bad;
      end
    end
  end

  // Bank states

  logic other_free;
  logic own_free;
  logic start_fill;
  logic start_bank;

  assign other_free = (bank_state[!write_bank] == FREE);
  assign own_free = (bank_state[write_bank] == FREE);
  assign start_fill = (!filling || bank_done) && !ingress_clear && (other_free || own_free);
  assign start_bank = other_free ? !write_bank : write_bank;

  always_ff @(posedge lane_clk) begin
    if (ingress_clear) begin
      write_bank <= 1'b0;
    end else if (start_fill) begin
      write_bank <= start_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge lane_clk) begin
      // The writer's banks follow the ingress clear, never the lane's own
      // reset, which can come before TREADY has fallen. A reset of the reader
      // still frees the bank it was reading.
      if (lane_reset && ingress_clear) begin
        bank_state[bank] <= FREE;
      end else begin
        case (bank_state[bank])
          FREE: begin
            if (start_fill && (start_bank == bank)) begin
              bank_state[bank] <= FILLING;
            end
          end
          FILLING: begin
            if (ingress_clear) begin
              bank_state[bank] <= FREE;
            end else if (bank_done && (write_bank == bank)) begin
              bank_state[bank] <= FULL;
            end
          end
          FULL: begin
            if (take && (take_bank == bank)) begin
              bank_state[bank] <= READING;
            end else if (bank_clear) begin
              bank_state[bank] <= FREE;
            end
          end
          default: begin
            if (lane_reset || (release_valid && (release_bank == bank))) begin
              bank_state[bank] <= FREE;
            end
          end
        endcase
      end
    end

    assign bank_reading[bank] = (bank_state[bank] == READING);
  end

  // Read order

  logic full_a;
  logic full_b;

  assign full_a = (bank_state[0] == FULL);
  assign full_b = (bank_state[1] == FULL);
  assign full_count = {full_a && full_b, full_a ^ full_b};
  assign oldest_full = (full_a && full_b) ? first_full : full_b;

  // A bank that completes while the other one is full is the newer of the
  // two, so the other one is read first; otherwise it is the only full bank.
  // Full banks outlive the FIFO's own clear, so their order does too, and it
  // resets only with the clear that drops them.
  always_ff @(posedge lane_clk) begin
    if (bank_clear) begin
      first_full <= 1'b0;
    end else if (bank_done) begin
      first_full <= (bank_state[!write_bank] == FULL) ? !write_bank : write_bank;
    end
  end

  // Counters

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      framing_errors <= '0;
    end else if (clear_framing) begin
      framing_errors <= {15'd0, framing_event};
    end else if (framing_event && (framing_errors != 16'hFFFF)) begin
      framing_errors <= framing_errors + 16'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      rows <= '0;
    end else if (clear_rows) begin
      rows <= {31'd0, row_end};
    end else if (row_end) begin
      rows <= rows + 32'd1;
    end
  end

endmodule
