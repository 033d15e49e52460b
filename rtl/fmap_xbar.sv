// Tributary crossbar and output registers. In superframe m, tributary k carries
// lane pair (k - m) mod 4, with valid and sfm from the pair's even lane. The
// select follows the calendar's rotation three lane clocks late, which is the
// lanes' delay from the calendar to their egress registers, so it changes
// exactly between the last word of one superframe and the first of the next.

module fmap_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic [1:0]        rotation,

  input  logic [7:0][255:0] eg_label,
  input  logic [7:0]        eg_valid,
  input  logic [7:0]        eg_sfm,

  output logic [3:0][511:0] trib_label,
  output logic [3:0]        trib_valid,
  output logic [3:0]        trib_sfm
);

  logic                    stop;
  logic [1:0]              rotation_delay1;
  logic [1:0]              rotation_delay2;
  logic [3:0][1:0][3:0]    select;
  logic [3:0][1:0][255:0]  half_word;
  logic [3:0]              pair_valid;
  logic [3:0]              pair_sfm;

  assign stop = !rst_n || hold;

  // Rotation delay
  always_ff @(posedge clk) begin
    if (stop) begin
      rotation_delay1 <= '0;
      rotation_delay2 <= '0;
    end else begin
      rotation_delay1 <= rotation;
      rotation_delay2 <= rotation_delay1;
    end
  end

  // One-hot selects
  // Each tributary half has its own select register, so that a select bit
  // fans out to 256 mux bits of one hub half only.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        if (stop) begin
          select[k][h] <= 4'b0001 << k;
        end else begin
          select[k][h] <= 4'b0001 << (2'(k) - rotation_delay2);
        end
      end
    end
  end

  // Muxes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_valid[k] = 1'b0;
      pair_sfm[k] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        half_word[k][h] = '0;
        for (int p = 0; p < 4; p++) begin
          half_word[k][h] = half_word[k][h] | ({256{select[k][h][p]}} & eg_label[2 * p + h]);
        end
      end
      for (int p = 0; p < 4; p++) begin
        pair_valid[k] = pair_valid[k] | (select[k][0][p] & eg_valid[2 * p]);
        pair_sfm[k] = pair_sfm[k] | (select[k][0][p] & eg_sfm[2 * p]);
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (stop) begin
      trib_label <= '0;
      trib_valid <= '0;
      trib_sfm <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        trib_label[k] <= {half_word[k][1], half_word[k][0]};
      end
      trib_valid <= pair_valid;
      trib_sfm <= pair_sfm;
    end
  end

endmodule
