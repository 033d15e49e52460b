// Two-entry AXI4-Stream register slice beside one encoder lane's pins

module fmap_axis_slice (
  input  logic         clk,
  input  logic         clear,
  input  logic         enable,

  input  logic [255:0] s_tdata,
  input  logic         s_tvalid,
  input  logic         s_tlast,
  output logic         s_tready,

  output logic [255:0] m_data,
  output logic         m_valid,
  output logic         m_last,
  input  logic         m_ready
);

  logic [255:0] spare_data;
  logic         spare_last;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         accept;
  logic         advance;

  assign accept = s_tvalid && s_tready;
  assign advance = !m_valid || m_ready;
  assign spare_valid_next = spare_valid ? !advance : (accept && !advance);

  // Output entry
  always_ff @(posedge clk) begin
    if (clear) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_data <= spare_valid ? spare_data : s_tdata;
      m_last <= spare_valid ? spare_last : s_tlast;
    end
  end

  // Spare entry, filled when the lane stalls
  always_ff @(posedge clk) begin
    if (clear) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // The spare entry loads every cycle while it is empty, so that no port
  // drives the load enable of its 257 bits.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= s_tdata;
      spare_last <= s_tlast;
    end
  end

  // TREADY register
  // The slice has no reset of its own. The stop closes TREADY at the edge at
  // which it is set, and clears the entries from the next edge, so a beat is
  // never taken by a slice that is in reset.
  always_ff @(posedge clk) begin
    s_tready <= enable && !spare_valid_next;
  end

endmodule
