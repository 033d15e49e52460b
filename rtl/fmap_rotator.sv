// Left rotation by 0 to 255 bits in two stages of four 2:1 levels

module fmap_rotator (
  input  logic         lane_clk,
  input  logic [255:0] data_in,
  input  logic         keep,
  input  logic [7:0]   amount,
  output logic [255:0] data_out
);

  function automatic logic [255:0] rotate_left(logic [255:0] value, int distance);
    return (value << distance) | (value >> (256 - distance));
  endfunction

  // Stage 1, amounts of 128 down to 16

  logic [255:0] coarse;
  logic [255:0] stage_data;
  logic [3:0]   stage_amount;

  always_comb begin
    coarse = keep ? data_in : '0;
    for (int step = 0; step < 4; step++) begin
      if (amount[7 - step]) begin
        coarse = rotate_left(coarse, 128 >> step);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_data <= coarse;
    stage_amount <= amount[3:0];
  end

  // Stage 2, amounts of 8 down to 1

  logic [255:0] fine;

  always_comb begin
    fine = stage_data;
    for (int step = 0; step < 4; step++) begin
      if (stage_amount[3 - step]) begin
        fine = rotate_left(fine, 8 >> step);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    data_out <= fine;
  end

endmodule
