// Diagonal reader. At broadcast slot 4 of a data frame it takes the oldest full
// bank, then issues one read a slot for slots 4 to 67, word t from address
// 4 x ((t / 4 + t mod 4) mod 16) + t mod 4. The bank goes back to the writer on
// the edge after the last read is issued, or at once on an abort. Each read
// carries its row flag and rotation amount down a pipeline that lines up with
// the bank read register.

module fmap_diag_reader (
  input  logic         lane_clk,
  input  logic         lane_reset,

  input  logic         cal_run,
  input  logic [6:0]   cal_slot,
  input  logic         cal_data,
  input  logic         cal_abort,
  input  logic         cal_clear,

  input  logic [2:0]   lane_id,
  input  logic [7:0]   rot_offset,

  input  logic [1:0]   full_count,
  input  logic         oldest_full,
  input  logic [15:0]  row_bad_a,
  input  logic [15:0]  row_bad_b,
  output logic         take,
  output logic         block_active,
  output logic         release_valid,
  output logic         release_bank,

  output logic         issue,
  output logic         issue_bank,
  output logic [5:0]   issue_address,

  output logic         select_bank,
  output logic         word_keep,
  output logic [7:0]   word_amount
);

  logic       reading;
  logic       read_bank;
  logic       last_issued;
  logic [7:0] block_base;

  // Address of word t

  logic [6:0] word;
  logic       in_window;
  logic [3:0] row;

  assign word = cal_slot - 7'd4;
  assign in_window = cal_run && cal_data && !cal_abort && !word[6];
  assign row = word[5:2] + {2'b00, word[1:0]};

  assign take = in_window && (word[5:0] == 6'd0) && !reading && !cal_clear && (full_count != 2'd0);
  assign issue = in_window && (reading || take);
  assign issue_bank = reading ? read_bank : oldest_full;
  assign issue_address = {row, word[1:0]};

  // Hold and release

  assign release_valid = reading && (last_issued || cal_abort);
  assign release_bank = read_bank;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      reading <= 1'b0;
      read_bank <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      if (release_valid) begin
        reading <= 1'b0;
      end else if (take) begin
        reading <= 1'b1;
      end
      if (take) begin
        read_bank <= oldest_full;
      end
      last_issued <= issue && (word[5:0] == 6'd63);
    end
  end

  // Data slots of a frame
  // The egress marks data slots valid only where this lane took a block, which
  // every lane does alike, because the take and the clear come from the same
  // broadcast edge.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      block_active <= 1'b0;
    end else if (take) begin
      block_active <= 1'b1;
    end else if (!cal_run || cal_abort || cal_slot == 7'd0) begin
      block_active <= 1'b0;
    end
  end

  // The offset is sampled while no block is read, so one block never mixes two
  // values.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      block_base <= '0;
    end else if (!reading && !take) begin
      block_base <= {lane_id, 5'd0} + rot_offset;
    end
  end

  // Word pipeline

  logic       issued_valid;
  logic       issued_bank;
  logic [3:0] issued_row;
  logic [5:0] issued_word;
  logic       latched_keep;
  logic [7:0] latched_amount;
  logic       row_flag;

  assign row_flag = issued_bank ? row_bad_b[issued_row] : row_bad_a[issued_row];

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      issued_valid <= 1'b0;
      issued_bank <= 1'b0;
      issued_row <= '0;
      issued_word <= '0;
      latched_keep <= 1'b0;
      select_bank <= 1'b0;
      latched_amount <= '0;
      word_keep <= 1'b0;
      word_amount <= '0;
    end else begin
      issued_valid <= issue;
      issued_bank <= issue_bank;
      issued_row <= row;
      issued_word <= word[5:0];
      latched_keep <= issued_valid && !row_flag;
      select_bank <= issued_bank;
      latched_amount <= block_base + {issued_word, 2'b00};
      word_keep <= latched_keep;
      word_amount <= latched_amount;
    end
  end

endmodule
