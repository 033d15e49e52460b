// Superframe calendar on the lane clock. It counts slots 0 to 71 and frames 0
// to 15, starts at the first sf_sync edge after reset or hold, and restarts at
// slot 0 on an edge that comes off schedule, which it counts and announces with
// cal_abort. At the step from slot 3 to slot 4 it decides whether the frame
// carries data, from the registered AND of the eight lanes' bank_ready flags,
// unless an ingress clear is on its way to the lanes.

module fmap_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mirror_rst_n,
  input  logic        hold,
  input  logic        clear,
  input  logic        sf_sync,
  input  logic [7:0]  bank_ready,

  output logic        cal_run,
  output logic [6:0]  cal_slot,
  output logic [3:0]  cal_frame,
  output logic        cal_data,
  output logic        cal_abort,
  output logic        cal_clear,
  output logic [1:0]  rotation,

  input  logic        mirror_request,
  input  logic [2:0]  mirror_clear,
  output logic        mirror_acknowledge,
  output logic        mirror_running,
  output logic [1:0]  mirror_rotation,
  output logic [15:0] mirror_sync_errors,
  output logic [31:0] mirror_data_frames,
  output logic [31:0] mirror_idle_frames
);

  logic        stop;
  logic        sync_sample;
  logic        sync_previous;
  logic        sync_event;
  logic        last_slot;
  logic        superframe_end;
  logic        off_schedule;
  logic        decision;
  logic        lanes_ready;
  logic        data_next;
  logic        count_sync;
  logic        count_data;
  logic        count_idle;
  logic        request_seen;
  logic        respond;
  logic [15:0] sync_errors;
  logic [15:0] sync_errors_next;
  logic [31:0] data_frames;
  logic [31:0] data_frames_next;
  logic [31:0] idle_frames;
  logic [31:0] idle_frames_next;

  assign stop = !rst_n || hold;

  // sf_sync capture and edge
  // Both samples reset high, so that a level which is already high when the
  // calendar leaves reset or hold is not taken as an edge.
  always_ff @(posedge clk) begin
    if (stop) begin
      sync_sample <= 1'b1;
      sync_previous <= 1'b1;
    end else begin
      sync_sample <= sf_sync;
      sync_previous <= sync_sample;
    end
  end

  assign sync_event = sync_sample && !sync_previous;
  assign last_slot = cal_slot == 7'd71;
  assign superframe_end = last_slot && cal_frame == 4'd15;
  assign off_schedule = sync_event && cal_run && !superframe_end;
  assign decision = cal_run && cal_slot == 7'd3 && !off_schedule;
  assign data_next = lanes_ready && !clear;

  // Slot, frame and rotation
  always_ff @(posedge clk) begin
    if (stop) begin
      cal_run <= 1'b0;
      cal_slot <= '0;
      cal_frame <= '0;
      rotation <= '0;
    end else if (!cal_run) begin
      cal_run <= sync_event;
    end else if (off_schedule || superframe_end) begin
      cal_slot <= '0;
      cal_frame <= '0;
      rotation <= rotation + 2'd1;
    end else if (last_slot) begin
      cal_slot <= '0;
      cal_frame <= cal_frame + 4'd1;
    end else begin
      cal_slot <= cal_slot + 7'd1;
    end
  end

  // Abort pulse and data decision
  always_ff @(posedge clk) begin
    if (stop) begin
      cal_abort <= 1'b0;
      cal_data <= 1'b0;
      lanes_ready <= 1'b0;
    end else begin
      cal_abort <= off_schedule;
      lanes_ready <= &bank_ready;
      if (off_schedule) begin
        cal_data <= 1'b0;
      end else if (decision) begin
        cal_data <= data_next;
      end
    end
  end

  // Bank clear broadcast
  // It is not stopped by hold, because an ingress stop from the fec side alone
  // must reach the lanes while the calendar runs on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_clear <= 1'b1;
    end else begin
      cal_clear <= clear;
    end
  end

  // Counters
  // The events are registered first, which keeps the slot decode out of the
  // 32-bit increments. A clear from the ring acts first, so an event in the
  // same cycle counts 1.
  always_ff @(posedge clk) begin
    if (stop) begin
      count_sync <= 1'b0;
      count_data <= 1'b0;
      count_idle <= 1'b0;
    end else begin
      count_sync <= off_schedule;
      count_data <= decision && data_next;
      count_idle <= decision && !data_next;
    end
  end

  assign respond = request_seen != mirror_acknowledge;

  always_comb begin
    sync_errors_next = sync_errors;
    data_frames_next = data_frames;
    idle_frames_next = idle_frames;
    if (respond && mirror_clear[0]) begin
      sync_errors_next = '0;
    end
    if (respond && mirror_clear[1]) begin
      data_frames_next = '0;
    end
    if (respond && mirror_clear[2]) begin
      idle_frames_next = '0;
    end
    if (count_sync && sync_errors_next != 16'hffff) begin
      sync_errors_next = sync_errors_next + 16'd1;
    end
    if (count_data) begin
      data_frames_next = data_frames_next + 32'd1;
    end
    if (count_idle) begin
      idle_frames_next = idle_frames_next + 32'd1;
    end
    if (stop) begin
      sync_errors_next = '0;
      data_frames_next = '0;
      idle_frames_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      sync_errors <= '0;
      data_frames <= '0;
      idle_frames <= '0;
    end else begin
      sync_errors <= sync_errors_next;
      data_frames <= data_frames_next;
      idle_frames <= idle_frames_next;
    end
  end

  // Lane side of the counter mirror
  // The snapshot takes the counters as they stand, or zero where a clear comes
  // with the request, so that the clear is already in the answer. It resets
  // with the ring head's side, on the ring reset, and neither hold nor the
  // lane-clock reset stops it, so the ring head keeps getting answers (all
  // zero) while the lanes are held or in reset.
  fmap_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (mirror_rst_n),
    .d     (mirror_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!mirror_rst_n) begin
      mirror_acknowledge <= 1'b0;
      mirror_running <= 1'b0;
      mirror_rotation <= '0;
      mirror_sync_errors <= '0;
      mirror_data_frames <= '0;
      mirror_idle_frames <= '0;
    end else if (respond) begin
      mirror_acknowledge <= request_seen;
      mirror_running <= cal_run && !stop;
      mirror_rotation <= stop ? 2'd0 : rotation;
      mirror_sync_errors <= mirror_clear[0] ? '0 : sync_errors;
      mirror_data_frames <= mirror_clear[1] ? '0 : data_frames;
      mirror_idle_frames <= mirror_clear[2] ? '0 : idle_frames;
    end
  end

endmodule
