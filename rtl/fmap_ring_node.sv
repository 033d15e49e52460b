// Ring node of one lane, a one-entry stage that answers flits for node
// lane_id + 1. ROT_OFFSET and counter clears go to the lane clock in a toggle
// handshake whose data is held until the lane has taken it, and are sent again
// whenever the lane clock comes back without its configuration. The counters
// come back in a second handshake, and reads return that copy.

module fmap_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         lane_reset,
  input  logic [2:0]   lane_id,

  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_flit,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_flit,
  input  logic         ring_out_ready,

  input  logic         in_busy,

  input  logic [15:0]  framing_errors,
  input  logic [31:0]  rows,
  input  logic [1:0]   full_count,
  output logic [7:0]   rot_offset_lane,
  output logic         config_landed,
  output logic         clear_framing,
  output logic         clear_rows
);

  localparam logic [5:0] ADDR_LANE_ID = 6'h00;
  localparam logic [5:0] ADDR_ROT_OFFSET = 6'h01;
  localparam logic [5:0] ADDR_LANE_STATUS = 6'h02;
  localparam logic [5:0] ADDR_FRAMING_ERRORS = 6'h03;
  localparam logic [5:0] ADDR_ROWS = 6'h04;
  localparam logic [5:0] ADDR_SCRATCH = 6'h05;

  logic ring_reset;

  assign ring_reset = !ring_rst_n;

  // Crossings

  logic        config_request;
  logic        config_request_lane;
  logic        config_ack;
  logic        config_ack_ring;
  logic        snapshot_request;
  logic        snapshot_request_ring;
  logic        snapshot_ack;
  logic        snapshot_ack_lane;
  logic        landed_ring;
  logic        stopped_ring;

  fmap_sync2 u_config_request_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (config_request),
    .q     (config_request_lane)
  );

  fmap_sync2 u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_ring)
  );

  fmap_sync2 u_snapshot_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_ring)
  );

  fmap_sync2 u_snapshot_ack_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_lane)
  );

  fmap_sync2 #(.WIDTH(2)) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({config_landed, in_busy}),
    .q     ({landed_ring, stopped_ring})
  );

  // Flit fields

  logic        flit_write;
  logic [3:0]  flit_node;
  logic [5:0]  flit_address;
  logic [31:0] flit_data;
  logic        accept;
  logic        hit;
  logic        known_address;
  logic        write_rot;
  logic        write_framing;
  logic        write_rows;
  logic        write_scratch;

  assign flit_write = ring_in_flit[43];
  assign flit_node = ring_in_flit[42:39];
  assign flit_address = ring_in_flit[38:33];
  assign flit_data = ring_in_flit[32:1];

  assign accept = ring_in_valid && ring_in_ready;
  assign known_address = (flit_address <= ADDR_SCRATCH);
  assign hit = accept && (flit_node == ({1'b0, lane_id} + 4'd1)) && known_address;

  assign write_rot = hit && flit_write && (flit_address == ADDR_ROT_OFFSET);
  assign write_framing = hit && flit_write && (flit_address == ADDR_FRAMING_ERRORS);
  assign write_rows = hit && flit_write && (flit_address == ADDR_ROWS);
  assign write_scratch = hit && flit_write && (flit_address == ADDR_SCRATCH);

  // Registers and the counter copy

  logic [7:0]  rot_offset;
  logic [31:0] scratch;
  logic [15:0] framing_copy;
  logic [31:0] rows_copy;
  logic [1:0]  full_count_copy;
  logic [49:0] snapshot;
  logic [31:0] read_value;

  always_comb begin
    case (flit_address)
      ADDR_LANE_ID: read_value = {29'd0, lane_id};
      ADDR_ROT_OFFSET: read_value = {24'd0, rot_offset};
      ADDR_LANE_STATUS: read_value = {28'd0, landed_ring ? full_count_copy : 2'd0, stopped_ring, landed_ring};
      ADDR_FRAMING_ERRORS: read_value = landed_ring ? {16'd0, framing_copy} : 32'd0;
      ADDR_ROWS: read_value = landed_ring ? rows_copy : 32'd0;
      default: read_value = scratch;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      rot_offset <= '0;
      scratch <= '0;
    end else begin
      if (write_rot) begin
        rot_offset <= flit_data[7:0];
      end
      if (write_scratch) begin
        scratch <= flit_data;
      end
    end
  end

  // While the lane-clock domain has no configuration it is in reset or has
  // just left it, so the copy reads as zero then. The copy clears a ring clock
  // after landed_ring falls, so reads take landed_ring itself as well, and the
  // bank count and counters never disagree with the config_landed bit.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_ack <= 1'b0;
      framing_copy <= '0;
      rows_copy <= '0;
      full_count_copy <= '0;
    end else begin
      if (!landed_ring) begin
        framing_copy <= '0;
        rows_copy <= '0;
        full_count_copy <= '0;
      end else if (snapshot_request_ring != snapshot_ack) begin
        {full_count_copy, framing_copy, rows_copy} <= snapshot;
      end
      snapshot_ack <= snapshot_request_ring;
    end
  end

  // Ring stage

  logic stage_next;

  assign stage_next = accept || (ring_out_valid && !ring_out_ready);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
      ring_out_flit <= '0;
    end else begin
      ring_out_valid <= stage_next;
      ring_in_ready <= !stage_next;
      if (accept) begin
        if (hit) begin
          ring_out_flit <= {ring_in_flit[43:33], flit_write ? flit_data : read_value, 1'b1};
        end else begin
          ring_out_flit <= ring_in_flit;
        end
      end
    end
  end

  // Configuration to the lane clock

  logic       config_idle;
  logic       config_wanted;
  logic       pending_rot;
  logic       pending_framing;
  logic       pending_rows;
  logic [7:0] sent_rot;
  logic       sent_framing;
  logic       sent_rows;

  // A counter that is cleared while the lane-clock domain is held or in reset
  // is already 0, so such a clear is dropped, and so is one still pending when
  // the domain stops: sent after the release it would wipe the first events.
  logic clear_framing_wanted;
  logic clear_rows_wanted;

  assign clear_framing_wanted = landed_ring && (pending_framing || write_framing);
  assign clear_rows_wanted = landed_ring && (pending_rows || write_rows);
  assign config_idle = (config_request == config_ack_ring);
  assign config_wanted = pending_rot || pending_framing || pending_rows
                         || write_rot || write_framing || write_rows || !landed_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
      pending_rot <= 1'b0;
      pending_framing <= 1'b0;
      pending_rows <= 1'b0;
      sent_rot <= '0;
      sent_framing <= 1'b0;
      sent_rows <= 1'b0;
    end else if (config_idle && config_wanted) begin
      config_request <= !config_request;
      pending_rot <= 1'b0;
      pending_framing <= 1'b0;
      pending_rows <= 1'b0;
      sent_rot <= write_rot ? flit_data[7:0] : rot_offset;
      sent_framing <= clear_framing_wanted;
      sent_rows <= clear_rows_wanted;
    end else begin
      pending_rot <= pending_rot || write_rot;
      pending_framing <= clear_framing_wanted;
      pending_rows <= clear_rows_wanted;
    end
  end

  // A reset of the lane-clock domain can make it take the last transfer again.
  // Clears are applied only with the configuration already landed, because the
  // reset has cleared the counters anyway.
  logic config_capture;

  assign config_capture = (config_request_lane != config_ack);

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      config_ack <= 1'b0;
      config_landed <= 1'b0;
      rot_offset_lane <= '0;
      clear_framing <= 1'b0;
      clear_rows <= 1'b0;
    end else begin
      clear_framing <= config_capture && config_landed && sent_framing;
      clear_rows <= config_capture && config_landed && sent_rows;
      if (config_capture) begin
        config_ack <= config_request_lane;
        config_landed <= 1'b1;
        rot_offset_lane <= sent_rot;
      end
    end
  end

  // Counter snapshot from the lane clock

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_ack_lane == snapshot_request) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset && (snapshot_ack_lane == snapshot_request)) begin
      snapshot <= {full_count, framing_errors, rows};
    end
  end

endmodule
