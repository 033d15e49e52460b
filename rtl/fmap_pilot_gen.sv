// Pilot and training PRBS-31 generators, 128 bits a word

module fmap_pilot_gen (
  input  logic         lane_clk,
  input  logic         lane_reset,
  input  logic [2:0]   lane_id,
  input  logic         superframe_start,
  input  logic         take_pilot,
  input  logic         take_training,
  output logic [127:0] pilot_bits,
  output logic [127:0] training_bits
);

  // Bit n of the sequence as a set of the 31 bits of the window that starts
  // at b[0], from b[n] = b[n-31] xor b[n-28].
  function automatic logic [30:0] sequence_taps(int position);
    logic [30:0] taps [159];
    for (int index = 0; index < 31; index++) begin
      taps[index] = 31'd1 << index;
    end
    for (int index = 31; index < 159; index++) begin
      taps[index] = taps[index - 31] ^ taps[index - 28];
    end
    return taps[position];
  endfunction

  logic [30:0] pilot_seed;
  logic [30:0] training_seed;

  assign pilot_seed = 31'h2A3B4C5D ^ {28'd0, lane_id};
  assign training_seed = 31'h1F2E3D4C ^ {28'd0, lane_id};

  logic [30:0] pilot_state;
  logic [30:0] training_state;
  logic [30:0] pilot_source;
  logic [30:0] training_source;
  logic [30:0] pilot_next;
  logic [30:0] training_next;

  assign pilot_source = superframe_start ? pilot_seed : pilot_state;
  assign training_source = superframe_start ? training_seed : training_state;

  for (genvar position = 0; position < 128; position++) begin : g_word
    localparam logic [30:0] TAPS = sequence_taps(position);
    assign pilot_bits[position] = ^(pilot_source & TAPS);
    assign training_bits[position] = ^(training_source & TAPS);
  end

  for (genvar position = 0; position < 31; position++) begin : g_step
    localparam logic [30:0] TAPS = sequence_taps(128 + position);
    assign pilot_next[position] = ^(pilot_source & TAPS);
    assign training_next[position] = ^(training_source & TAPS);
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      pilot_state <= pilot_seed;
      training_state <= training_seed;
    end else begin
      if (take_pilot) begin
        pilot_state <= pilot_next;
      end else if (superframe_start) begin
        pilot_state <= pilot_seed;
      end
      if (take_training) begin
        training_state <= training_next;
      end else if (superframe_start) begin
        training_state <= training_seed;
      end
    end
  end

endmodule
