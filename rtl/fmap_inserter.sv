// Insertion select and egress register

module fmap_inserter (
  input  logic         lane_clk,
  input  logic         lane_reset,

  input  logic         cal_run,
  input  logic [6:0]   cal_slot,
  input  logic [3:0]   cal_frame,
  input  logic         data_frame,

  input  logic [255:0] data_word,
  input  logic [127:0] pilot_bits,
  input  logic [127:0] training_bits,
  output logic         superframe_start,
  output logic         take_pilot,
  output logic         take_training,

  output logic [255:0] eg_label,
  output logic         eg_valid,
  output logic         eg_sfm
);

  // Slot decode

  logic inserted_slot;
  logic first_frame;
  logic data_slot;

  assign inserted_slot = cal_run && (cal_slot[6:3] == 4'd0);
  assign first_frame = (cal_frame == 4'd0);
  assign data_slot = cal_run && (cal_slot[6:3] != 4'd0) && data_frame;

  assign superframe_start = inserted_slot && first_frame && (cal_slot[2:0] == 3'd0);
  assign take_training = inserted_slot && first_frame && (cal_slot[2:0] != 3'd0);
  assign take_pilot = inserted_slot && !take_training;

  // Insertion select

  logic         select_data;
  logic         select_inserted;
  logic         select_sfm;
  logic [127:0] inserted_bits;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      select_data <= 1'b0;
      select_inserted <= 1'b0;
      select_sfm <= 1'b0;
      inserted_bits <= '0;
    end else begin
      select_data <= data_slot;
      select_inserted <= inserted_slot;
      select_sfm <= superframe_start;
      inserted_bits <= take_training ? training_bits : pilot_bits;
    end
  end

  // Corner labels {c0, 1, c1, 1, c2, 1, c3, 1}, bit 7 first

  logic [255:0] inserted_label;

  for (genvar symbol = 0; symbol < 32; symbol++) begin : g_symbol
    assign inserted_label[8 * symbol + 7] = inserted_bits[4 * symbol];
    assign inserted_label[8 * symbol + 6] = 1'b1;
    assign inserted_label[8 * symbol + 5] = inserted_bits[4 * symbol + 1];
    assign inserted_label[8 * symbol + 4] = 1'b1;
    assign inserted_label[8 * symbol + 3] = inserted_bits[4 * symbol + 2];
    assign inserted_label[8 * symbol + 2] = 1'b1;
    assign inserted_label[8 * symbol + 1] = inserted_bits[4 * symbol + 3];
    assign inserted_label[8 * symbol] = 1'b1;
  end

  // Egress register

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      eg_label <= '0;
      eg_valid <= 1'b0;
      eg_sfm <= 1'b0;
    end else begin
      eg_label <= select_data ? data_word : (select_inserted ? inserted_label : '0);
      eg_valid <= select_data || select_inserted;
      eg_sfm <= select_sfm;
    end
  end

endmodule
