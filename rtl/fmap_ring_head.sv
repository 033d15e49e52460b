// Ring head, node 0 of the control ring. Request flits enter at the block's ring
// pins, node 0 serves its own registers, and the flits go on to lane 0; what
// comes back from lane 7 leaves at ring_out as the response. The head also
// applies RATE_CTRL in a full handshake with the lane-clock domain: the
// effective hold changes only once the last change is acknowledged, and the
// clock selection only while the lanes are held and the switch is idle.

module fmap_ring_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,

  input  logic        ring_in_valid,
  input  logic [43:0] ring_in_flit,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [43:0] ring_out_flit,
  input  logic        ring_out_ready,

  output logic        lane_in_valid,
  output logic [43:0] lane_in_flit,
  input  logic        lane_in_ready,
  input  logic        lane_out_valid,
  input  logic [43:0] lane_out_flit,
  output logic        lane_out_ready,

  output logic        lane_release,
  output logic        clock_select,
  input  logic        held,
  input  logic        run_a,
  input  logic        run_b,

  output logic        mirror_request,
  output logic [2:0]  mirror_clear,
  input  logic        mirror_acknowledge,
  input  logic        mirror_running,
  input  logic [1:0]  mirror_rotation,
  input  logic [15:0] mirror_sync_errors,
  input  logic [31:0] mirror_data_frames,
  input  logic [31:0] mirror_idle_frames
);

  localparam logic [31:0] BLOCK_ID = 32'h464d_0101;

  logic        reset_done;
  logic        head_accept;
  logic        head_valid_next;
  logic        tail_accept;
  logic        tail_valid_next;
  logic        flit_write;
  logic [3:0]  flit_node;
  logic [5:0]  flit_address;
  logic [31:0] flit_data;
  logic        own_register;
  logic        register_write;
  logic [2:0]  clear_write;
  logic [31:0] read_value;
  logic [43:0] served_flit;
  logic        in_ready_q;
  logic        out_valid_q;

  logic        rate_hold;
  logic        rate_select;
  logic [31:0] scratch;
  logic        held_seen;
  logic        held_synced;
  logic [4:0]  held_count;
  logic        run_a_seen;
  logic        run_b_seen;
  logic        hold_effective;
  logic        switch_idle;
  logic        clock_change;
  logic        hold_change;
  logic        pending;

  logic        acknowledge_seen;
  logic        response;
  logic [2:0]  clear_sent;
  logic [2:0]  clear_pending;
  logic        copy_running;
  logic [1:0]  copy_rotation;
  logic [15:0] copy_sync_errors;
  logic [31:0] copy_data_frames;
  logic [31:0] copy_idle_frames;

  // Flit fields
  assign flit_write = ring_in_flit[43];
  assign flit_node = ring_in_flit[42:39];
  assign flit_address = ring_in_flit[38:33];
  assign flit_data = ring_in_flit[32:1];

  assign head_accept = ring_in_valid && ring_in_ready;
  assign own_register = flit_node == 4'd0 && flit_address[5:3] == 3'd0;
  assign register_write = head_accept && own_register && flit_write;

  assign clear_write[0] = register_write && flit_address[2:0] == 3'd4;
  assign clear_write[1] = register_write && flit_address[2:0] == 3'd5;
  assign clear_write[2] = register_write && flit_address[2:0] == 3'd6;

  // Register reads
  // Lane-clock status reads 0 while the lanes are held or in reset.
  always_comb begin
    case (flit_address[2:0])
      3'd0: read_value = BLOCK_ID;
      3'd1: read_value = {30'd0, rate_select, rate_hold};
      3'd2: read_value = {29'd0, pending, run_b_seen, held_seen};
      3'd3: read_value = held_seen ? 32'd0 : {29'd0, copy_rotation, copy_running};
      3'd4: read_value = held_seen ? 32'd0 : {16'd0, copy_sync_errors};
      3'd5: read_value = held_seen ? 32'd0 : copy_data_frames;
      3'd6: read_value = held_seen ? 32'd0 : copy_idle_frames;
      default: read_value = scratch;
    endcase
  end

  always_comb begin
    served_flit = ring_in_flit;
    served_flit[0] = 1'b0;
    if (own_register) begin
      served_flit[0] = 1'b1;
      if (!flit_write) begin
        served_flit[32:1] = read_value;
      end
    end
  end

  // Ring handshake at the pins
  // The synchronized ring reset asserts at once, so both handshake outputs are
  // gated with it: no flit is taken or offered in the cycle in which
  // rst_ring_n falls, while the registers behind them are still to reset.
  assign ring_in_ready = in_ready_q && rst_n;
  assign ring_out_valid = out_valid_q && rst_n;

  // Node 0 stage, towards lane 0
  // ring_in_ready stays low for one cycle after reset through reset_done.
  assign head_valid_next = head_accept || (lane_in_valid && !lane_in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      in_ready_q <= 1'b0;
      lane_in_valid <= 1'b0;
      lane_in_flit <= '0;
    end else begin
      reset_done <= 1'b1;
      in_ready_q <= reset_done && !head_valid_next;
      lane_in_valid <= head_valid_next;
      if (head_accept) begin
        lane_in_flit <= served_flit;
      end
    end
  end

  // Return stage, from lane 7
  assign tail_accept = lane_out_valid && lane_out_ready;
  assign tail_valid_next = tail_accept || (out_valid_q && !ring_out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_out_ready <= 1'b0;
      out_valid_q <= 1'b0;
      ring_out_flit <= '0;
    end else begin
      lane_out_ready <= reset_done && !tail_valid_next;
      out_valid_q <= tail_valid_next;
      if (tail_accept) begin
        ring_out_flit <= lane_out_flit;
      end
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_hold <= 1'b1;
      rate_select <= 1'b0;
      scratch <= '0;
    end else if (register_write) begin
      if (flit_address[2:0] == 3'd1) begin
        rate_hold <= flit_data[0];
        rate_select <= flit_data[1];
      end
      if (flit_address[2:0] == 3'd7) begin
        scratch <= flit_data;
      end
    end
  end

  // Rate change handshake
  fmap_sync2 #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({held, run_b, run_a}),
    .q     ({held_synced, run_b_seen, run_a_seen})
  );

  // held counts only after 16 ring clocks in a row. A ring reset that meets a
  // release still on its way to the lanes can otherwise see a stale held and
  // switch the clock under lanes that are about to run.
  always_ff @(posedge clk) begin
    if (!rst_n || !held_synced) begin
      held_count <= '0;
    end else if (!held_count[4]) begin
      held_count <= held_count + 5'd1;
    end
  end

  assign held_seen = held_synced && held_count[4];

  assign hold_effective = !lane_release;
  assign switch_idle = clock_select ? (run_b_seen && !run_a_seen) : (run_a_seen && !run_b_seen);
  assign clock_change = hold_effective && held_seen && switch_idle && rate_select != clock_select;
  assign hold_change = switch_idle && held_seen == hold_effective && rate_hold != hold_effective && !clock_change;
  assign pending = rate_hold != hold_effective || rate_select != clock_select || held_seen != hold_effective || !switch_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_release <= 1'b0;
    end else if (hold_change) begin
      lane_release <= !rate_hold;
    end
  end

  // The selection survives a ring reset alone and returns to dsp_clk_a only at
  // power-on. A ring reset holds the lanes first, and the selection then moves
  // through clock_change like any other.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      clock_select <= 1'b0;
    end else if (clock_change) begin
      clock_select <= rate_select;
    end
  end

  // Counter mirror, ring side
  // A request toggles once the lane side has answered the last one. A clear is
  // sent with the next request, and until then the copy stays at zero. While
  // the head sees held the counters are 0 and stay 0 until the release, so a
  // clear written then, or still pending, is dropped: sent after the release
  // it would wipe the first events. The lane side keeps answering through the
  // lane-clock reset and resets with the ring reset, so the copy follows the
  // stopped counters and no answer from before a reset of either side is
  // taken after it.
  fmap_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mirror_acknowledge),
    .q     (acknowledge_seen)
  );

  assign response = acknowledge_seen == mirror_request;
  assign clear_sent = held_synced ? 3'd0 : (clear_pending | clear_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_request <= 1'b0;
      mirror_clear <= '0;
      clear_pending <= '0;
    end else if (response) begin
      mirror_request <= !mirror_request;
      mirror_clear <= clear_sent;
      clear_pending <= '0;
    end else begin
      clear_pending <= clear_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_running <= 1'b0;
      copy_rotation <= '0;
      copy_sync_errors <= '0;
      copy_data_frames <= '0;
      copy_idle_frames <= '0;
    end else begin
      if (response) begin
        copy_running <= mirror_running;
        copy_rotation <= mirror_rotation;
      end
      if (clear_write[0]) begin
        copy_sync_errors <= '0;
      end else if (response && !clear_pending[0]) begin
        copy_sync_errors <= mirror_sync_errors;
      end
      if (clear_write[1]) begin
        copy_data_frames <= '0;
      end else if (response && !clear_pending[1]) begin
        copy_data_frames <= mirror_data_frames;
      end
      if (clear_write[2]) begin
        copy_idle_frames <= '0;
      end else if (response && !clear_pending[2]) begin
        copy_idle_frames <= mirror_idle_frames;
      end
    end
  end

endmodule
