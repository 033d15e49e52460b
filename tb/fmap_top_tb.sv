// Self-checking testbench of fmap_top
`timescale 1ns/1ps

module fmap_top_tb;
  import fmap_tb_pkg::*;
  import fmap_lane_expect_pkg::*;

  // Run options
  string test_name;
  int unsigned seed;
  real period_ns;
  int fec_phase_ps;
  int a_high_ps;
  int a_low_ps;
  real fec_first_edge_ns;

  // Ports
  logic dsp_clk_a;
  logic dsp_clk_b;
  logic fec_clk;
  logic ring_clk;
  logic scan_clk;
  logic rst_fec_n;
  logic rst_dsp_n;
  logic rst_ring_n;

  logic [255:0] tdata [LANES];
  logic [LANES-1:0] tvalid;
  logic [LANES-1:0] tlast;
  wire [LANES-1:0] tready;

  wire [511:0] trib_label [TRIBS];
  wire [TRIBS-1:0] trib_valid;
  wire [TRIBS-1:0] trib_sfm;
  logic sf_sync;

  logic ring_in_valid;
  logic [43:0] ring_in_flit;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [43:0] ring_out_flit;
  logic ring_out_ready;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  fmap_top dut (
    .dsp_clk_a(dsp_clk_a),
    .dsp_clk_b(dsp_clk_b),
    .fec_clk(fec_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_fec_n(rst_fec_n),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .s_axis0_tdata(tdata[0]),
    .s_axis0_tvalid(tvalid[0]),
    .s_axis0_tlast(tlast[0]),
    .s_axis0_tready(tready[0]),
    .s_axis1_tdata(tdata[1]),
    .s_axis1_tvalid(tvalid[1]),
    .s_axis1_tlast(tlast[1]),
    .s_axis1_tready(tready[1]),
    .s_axis2_tdata(tdata[2]),
    .s_axis2_tvalid(tvalid[2]),
    .s_axis2_tlast(tlast[2]),
    .s_axis2_tready(tready[2]),
    .s_axis3_tdata(tdata[3]),
    .s_axis3_tvalid(tvalid[3]),
    .s_axis3_tlast(tlast[3]),
    .s_axis3_tready(tready[3]),
    .s_axis4_tdata(tdata[4]),
    .s_axis4_tvalid(tvalid[4]),
    .s_axis4_tlast(tlast[4]),
    .s_axis4_tready(tready[4]),
    .s_axis5_tdata(tdata[5]),
    .s_axis5_tvalid(tvalid[5]),
    .s_axis5_tlast(tlast[5]),
    .s_axis5_tready(tready[5]),
    .s_axis6_tdata(tdata[6]),
    .s_axis6_tvalid(tvalid[6]),
    .s_axis6_tlast(tlast[6]),
    .s_axis6_tready(tready[6]),
    .s_axis7_tdata(tdata[7]),
    .s_axis7_tvalid(tvalid[7]),
    .s_axis7_tlast(tlast[7]),
    .s_axis7_tready(tready[7]),
    .trib0_label(trib_label[0]),
    .trib0_valid(trib_valid[0]),
    .trib0_sfm(trib_sfm[0]),
    .trib1_label(trib_label[1]),
    .trib1_valid(trib_valid[1]),
    .trib1_sfm(trib_sfm[1]),
    .trib2_label(trib_label[2]),
    .trib2_valid(trib_valid[2]),
    .trib2_sfm(trib_sfm[2]),
    .trib3_label(trib_label[3]),
    .trib3_valid(trib_valid[3]),
    .trib3_sfm(trib_sfm[3]),
    .sf_sync(sf_sync),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit(ring_out_flit),
    .ring_out_ready(ring_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and the verdict
  int errors = 0;

  function void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR [%0.3f ns] %s", $realtime, message);
    else if (errors == 26)
      $display("ERROR further errors not printed");
  endfunction

  // Own random numbers, so that every simulator draws the same sequence
  logic [31:0] random_state = 32'h1234_5678;

  function int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Expected pilot and training words
  word_t pilot_word [LANES][PILOT_WORDS];
  word_t training_word [LANES][TRAINING_WORDS];
  fmap_lane_expect lanes_exp [LANES];

  function void make_inserted_words();
    logic [30:0] state;
    for (int lane = 0; lane < LANES; lane++) begin
      state = PILOT_SEED ^ 31'(lane);
      for (int w = 0; w < PILOT_WORDS; w++)
        pilot_word[lane][w] = inserted_word(state);
      state = TRAINING_SEED ^ 31'(lane);
      for (int w = 0; w < TRAINING_WORDS; w++)
        training_word[lane][w] = inserted_word(state);
    end
  endfunction

  function word_t inserted_expect(int lane, int frame, int slot);
    if (frame == 0 && slot > 0)
      return training_word[lane][slot - 1];
    if (frame == 0)
      return pilot_word[lane][0];
    return pilot_word[lane][1 + (frame - 1) * INSERTED + slot];
  endfunction

  // Golden vectors from the reference model
  localparam int GOLDEN_LINES = LANES * PILOT_WORDS + LANES * TRAINING_WORDS + 2 * DATA_WORDS + 32;
  word_t golden [GOLDEN_LINES];

  function void check_golden();
    int line;
    int mismatches;
    fmap_lane_expect block_a;
    fmap_lane_expect block_b;
    int sizes_b[$];
    int n;
    word_t expect_word;

    for (int i = 0; i < GOLDEN_LINES; i++)
      golden[i] = 'x;
    $readmemh("tests/cases/fmap_golden.hex", golden);
    mismatches = 0;
    line = 0;

    for (int lane = 0; lane < LANES; lane++)
      for (int w = 0; w < PILOT_WORDS; w++) begin
        if (golden[line] !== pilot_word[lane][w])
          mismatches++;
        line++;
      end
    for (int lane = 0; lane < LANES; lane++)
      for (int w = 0; w < TRAINING_WORDS; w++) begin
        if (golden[line] !== training_word[lane][w])
          mismatches++;
        line++;
      end

    // lane 3, offset 0x5A, good rows from beat 100
    block_a = new(3);
    for (int b = 0; b < ROWS * BEATS; b++)
      block_a.push(100 + b, b % BEATS == BEATS - 1);
    block_a.set_rot(8'h5A);
    void'(block_a.take(block_a.candidate_word(0, 8'h5A, 0), 0.0));
    for (int t = 0; t < DATA_WORDS; t++) begin
      if (golden[line] !== block_a.word(t))
        mismatches++;
      line++;
    end

    // lane 6, offset 0xC3, early and late TLAST from beat 200
    block_b = new(6);
    sizes_b = '{4, 4, 4, 4, 4, 3, 4, 4, 1, 6, 4, 4, 4, 4, 4};
    n = 200;
    foreach (sizes_b[g])
      for (int b = 0; b < sizes_b[g]; b++) begin
        block_b.push(n, b == sizes_b[g] - 1);
        n++;
      end
    block_b.set_rot(8'hC3);
    void'(block_b.take(block_b.candidate_word(0, 8'hC3, 0), 0.0));
    for (int t = 0; t < DATA_WORDS; t++) begin
      if (golden[line] !== block_b.word(t))
        mismatches++;
      line++;
    end

    // slot 0 of superframes 0 to 3 on every tributary
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < TRIBS; k++)
        for (int half = 0; half < 2; half++) begin
          expect_word = inserted_expect(2 * trib_pair(k, m) + half, 0, 0);
          if (golden[line] !== expect_word)
            mismatches++;
          line++;
        end

    if (mismatches != 0)
      fail($sformatf("bench expectations differ from tests/cases/fmap_golden.hex in %0d words",
                     mismatches));
    else
      $display("golden vectors match: %0d words", line);
  endfunction

  // Clocks. dsp_clk_b toggles in the same step as the rising dsp_clk_a, so
  // both are one fixed-phase source with no delta-cycle race between them.
  initial begin
    dsp_clk_a = 0;
    dsp_clk_b = 0;
    #0.001;
    forever begin
      #(a_low_ps / 1000.0);
      dsp_clk_a = 1;
      dsp_clk_b = ~dsp_clk_b;
      #(a_high_ps / 1000.0);
      dsp_clk_a = 0;
    end
  end

  initial begin
    fec_clk = 0;
    #0.001;
    #(fec_first_edge_ns - 0.001);
    forever begin
      fec_clk = 1;
      #0.5;
      fec_clk = 0;
      #0.5;
    end
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      ring_clk = 1;
      #2.0;
      ring_clk = 0;
      #2.0;
    end
  end

  // Ingress driver and monitor
  int n_next [LANES];
  int group_left [LANES];
  int group_sizes [LANES][$];
  int rows_left [LANES];
  int gap_left [LANES];
  bit driver_on = 0;
  int gap_percent = 0;
  bit discard_beats = 1;
  bit no_transfer = 1;
  bit checks_on = 0;
  longint accepted [LANES];
  longint dropped [LANES];
  bit measure = 0;
  longint measure_cycles = 0;
  longint measure_xfers [LANES];
  bit xfer [LANES];

  function void drive_lane(int lane);
    int size;
    int places;
    if (rst_fec_n !== 1'b1) begin
      tvalid[lane] = 0;
      group_left[lane] = 0;
      return;
    end
    if (tvalid[lane] && !xfer[lane])
      return;
    if (gap_left[lane] > 0) begin
      gap_left[lane]--;
      tvalid[lane] = 0;
      return;
    end
    if (!driver_on) begin
      tvalid[lane] = 0;
      return;
    end
    if (group_left[lane] == 0) begin
      size = group_sizes[lane].size() > 0 ? group_sizes[lane][0] : BEATS;
      places = (size + BEATS - 1) / BEATS;
      if (rows_left[lane] >= 0 && rows_left[lane] < places) begin
        tvalid[lane] = 0;
        return;
      end
      if (group_sizes[lane].size() > 0)
        void'(group_sizes[lane].pop_front());
      if (rows_left[lane] >= 0)
        rows_left[lane] -= places;
      group_left[lane] = size;
    end
    tvalid[lane] = 1;
    tdata[lane] = beat_data(lane, n_next[lane]);
    tlast[lane] = group_left[lane] == 1;
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      tvalid[lane] = 0;
      tlast[lane] = 0;
      tdata[lane] = '0;
      n_next[lane] = 0;
      group_left[lane] = 0;
      rows_left[lane] = -1;
      gap_left[lane] = 0;
      accepted[lane] = 0;
      dropped[lane] = 0;
      measure_xfers[lane] = 0;
      xfer[lane] = 0;
    end
    forever begin
      @(negedge fec_clk);
      for (int lane = 0; lane < LANES; lane++)
        xfer[lane] = (tvalid[lane] === 1'b1) && (tready[lane] === 1'b1);
      @(posedge fec_clk);
      if (measure)
        measure_cycles++;
      for (int lane = 0; lane < LANES; lane++)
        if (xfer[lane]) begin
          if (no_transfer)
            fail($sformatf("lane %0d accepted a beat while a reset or hold is in effect", lane));
          accepted[lane]++;
          if (measure)
            measure_xfers[lane]++;
          if (discard_beats)
            dropped[lane]++;
          else
            lanes_exp[lane].push(n_next[lane], tlast[lane]);
          n_next[lane]++;
          group_left[lane]--;
          if (gap_percent > 0 && random_range(0, 99) < gap_percent)
            gap_left[lane] = random_range(1, 4);
        end
      #0.2;
      for (int lane = 0; lane < LANES; lane++)
        drive_lane(lane);
    end
  end

  // TREADY is a register on fec_clk, so it may only move right at a rising edge.
  always @(tready) begin
    real since_edge;
    if (checks_on) begin
      since_edge = $realtime - fec_first_edge_ns;
      since_edge = since_edge - $floor(since_edge);
      if (since_edge > 0.05 && since_edge < 0.999)
        fail($sformatf("TREADY changed %0.3f ns after a rising fec_clk edge", since_edge));
    end
  end

  // Control ring
  logic [43:0] request_queue[$];
  logic [43:0] response_queue[$];
  bit ring_stall = 0;
  int ring_low_edges = 0;
  int ring_edges_since_release = 1000;
  int ring_ready_delay = -1;

  initial begin
    logic in_ready_s;
    logic out_valid_s;
    logic [43:0] out_flit_s;
    ring_in_valid = 0;
    ring_in_flit = '0;
    ring_out_ready = 1;
    forever begin
      @(negedge ring_clk);
      in_ready_s = ring_in_ready;
      out_valid_s = ring_out_valid;
      out_flit_s = ring_out_flit;
      if (checks_on && ring_low_edges >= 1 && in_ready_s !== 1'b0)
        fail("ring_in_ready is high while rst_ring_n is low");
      if (checks_on && ring_low_edges >= 1 && out_valid_s !== 1'b0)
        fail("ring_out_valid is high while rst_ring_n is low");
      // The head leaves reset two ring edges after rst_ring_n rises (the
      // synchronizer), and ready must stay low for the edge after that.
      if (checks_on && ring_edges_since_release >= 0 && ring_edges_since_release <= 2 && in_ready_s !== 1'b0)
        fail($sformatf("ring_in_ready is high %0d ring cycles after rst_ring_n rises", ring_edges_since_release));
      if (ring_ready_delay < 0 && ring_edges_since_release < 1000 && in_ready_s === 1'b1) begin
        ring_ready_delay = ring_edges_since_release;
        $display("ring_in_ready rose %0d ring cycles after rst_ring_n", ring_ready_delay);
        if (ring_ready_delay > 4)
          fail("ring_in_ready stayed low too long after rst_ring_n");
      end
      @(posedge ring_clk);
      if (rst_ring_n !== 1'b1) begin
        ring_low_edges++;
        ring_edges_since_release = -1;
      end else begin
        ring_low_edges = 0;
        if (ring_edges_since_release < 1000)
          ring_edges_since_release++;
      end
      // A flit taken at an edge at which the head is in reset is lost, so
      // it is flagged and offered again.
      if (ring_in_valid && in_ready_s === 1'b1 && rst_ring_n !== 1'b1)
        fail("ring_in_ready is high at a ring_clk edge while rst_ring_n is low");
      else if (ring_in_valid && in_ready_s === 1'b1)
        void'(request_queue.pop_front());
      if (out_valid_s === 1'b1 && ring_out_ready)
        response_queue.push_back(out_flit_s);
      #0.5;
      ring_in_valid = request_queue.size() > 0;
      ring_in_flit = request_queue.size() > 0 ? request_queue[0] : '0;
      ring_out_ready = ring_stall ? (random_range(0, 2) != 0) : 1'b1;
    end
  end

  task automatic ring_get(output logic [43:0] response);
    int guard;
    guard = 0;
    while (response_queue.size() == 0 && guard < 400) begin
      @(posedge ring_clk);
      guard++;
    end
    if (response_queue.size() == 0) begin
      fail("no ring response");
      response = '0;
    end else begin
      response = response_queue.pop_front();
    end
  endtask

  task automatic ring_check(input logic [43:0] request, output logic [31:0] data, output bit ack);
    logic [43:0] response;
    ring_get(response);
    if (response[43:33] !== request[43:33])
      fail($sformatf("ring response %011h does not match request %011h", response, request));
    ack = response[0];
    data = response[32:1];
    if ((request[43] || !ack) && data !== request[32:1])
      fail($sformatf("ring response %011h changed the data of request %011h", response, request));
  endtask

  task automatic ring_access(input bit write, input int node, input int addr, input logic [31:0] value,
                             output logic [31:0] data, output bit ack);
    logic [43:0] request;
    request = flit(write, node, addr, value);
    request_queue.push_back(request);
    ring_check(request, data, ack);
  endtask

  task automatic reg_read(input int node, input int addr, output logic [31:0] data);
    bit ack;
    ring_access(0, node, addr, '0, data, ack);
    if (ack !== 1'b1)
      fail($sformatf("read of node %0d address %0h not acknowledged", node, addr));
  endtask

  task automatic reg_write(input int node, input int addr, input logic [31:0] value);
    logic [31:0] data;
    bit ack;
    ring_access(1, node, addr, value, data, ack);
    if (ack !== 1'b1)
      fail($sformatf("write of node %0d address %0h not acknowledged", node, addr));
  endtask

  task automatic reg_expect(input int node, input int addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(node, addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: node %0d address %0h reads %08h, expected %08h under mask %08h",
                     what, node, addr, data, value, mask));
  endtask

  task automatic check_id(input string what);
    logic [31:0] data;
    reg_read(0, HEAD_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID mismatch %s: %08h, expected %08h", what, data, ID_VALUE));
  endtask

  task automatic reg_missing(input bit write, input int node, input int addr);
    logic [31:0] data;
    bit ack;
    ring_access(write, node, addr, 32'h0BAD_F00D, data, ack);
    if (ack !== 1'b0)
      fail($sformatf("flit to missing node %0d address %0h came back acknowledged", node, addr));
  endtask

  // Rotation offsets: the bench keeps what the ring nodes should hold
  int rot_written [LANES];

  task automatic rot_write(input int lane, input int value);
    reg_write(lane + 1, LANE_ROT_OFFSET, value);
    rot_written[lane] = value & 8'hFF;
    lanes_exp[lane].write_rot(value, $realtime + 30.0 * lane_period_ns());
  endtask

  // Tributary monitor and scoreboard
  bit sel_b = 0;
  bit monitor_on = 0;
  longint word_count = 0;
  bit running = 0;
  int cur_m = 0;
  int cur_frame = 0;
  int cur_slot = 0;
  bit frame_data = 0;
  bit cal_stopping = 0;
  bit must_be_low = 0;
  bit sync_expected = 0;
  longint sync_e1_word = 0;
  longint sync_restart_word = -1;
  int sync_latency = 0;
  int data_frames_seen = 0;
  int idle_frames_seen = 0;
  int restarts_seen = 0;
  int on_schedule_seen = 0;
  int superframes_seen = 0;
  int zero_words [LANES];
  logic [2055:0] last_outputs;
  event word_sampled;

  function real lane_period_ns();
    return (sel_b ? 2.0 : 1.0) * (a_high_ps + a_low_ps) / 1000.0;
  endfunction

  function logic [2055:0] outputs_now();
    return {trib_label[3], trib_label[2], trib_label[1], trib_label[0], trib_valid, trib_sfm};
  endfunction

  function word_t lane_half(int lane, int m);
    int k;
    k = pair_trib(lane / 2, m);
    return trib_label[k][256 * (lane % 2) +: 256];
  endfunction

  // Tributary mapping seen at the pins: correct words by phase of the mapping
  // run, m mod 4, tributary and half, and superframe boundaries by phase
  int map_phase = 0;
  int map_words [6 * 4 * TRIBS * 2];
  int map_boundaries [6];
  int map_rotations [6 * 4];

  function int map_index(int m, int k, int half);
    return ((map_phase * 4 + m % 4) * TRIBS + k) * 2 + half;
  endfunction

  function void clear_mapping_counts();
    for (int i = 0; i < $size(map_words); i++)
      map_words[i] = 0;
    for (int i = 0; i < $size(map_boundaries); i++)
      map_boundaries[i] = 0;
    for (int i = 0; i < $size(map_rotations); i++)
      map_rotations[i] = 0;
  endfunction

  // A word that differs from its expectation is a mapping mismatch when it is
  // the expected word of another lane at that position. t is the data word,
  // or -1 for an inserted word. A zero row is left to the content check.
  function bit check_carrier(int k, int half, int lane, int t, word_t seen);
    word_t other;
    if (seen === '0)
      return 0;
    for (int carrier = 0; carrier < LANES; carrier++) begin
      other = t < 0 ? inserted_expect(carrier, cur_frame, cur_slot) : lanes_exp[carrier].word(t);
      if (carrier == lane || seen !== other)
        continue;
      fail($sformatf("mapping mismatch: trib %0d half %0d has lane %0d, not %0d, in superframe %0d frame %0d slot %0d",
                     k, half, carrier, lane, cur_m, cur_frame, cur_slot));
      return 1;
    end
    return 0;
  endfunction

  // A bad expectation on purpose (+corrupt_frame=N): bit 0 of lane 0's second
  // word in the Nth data frame, to show that the comparison can fail. The
  // first word can be a zero row after a stop, so the second one is taken.
  int corrupt_frame = 0;

  function void check_content();
    int t;
    word_t expect_word;
    word_t seen;
    int lane;
    bit sfm_expect;

    if (cur_slot < INSERTED) begin
      if (cur_slot == 0)
        frame_data = 0;
      sfm_expect = cur_frame == 0 && cur_slot == 0;
      if (trib_valid !== 4'hF)
        fail($sformatf("valid %b at inserted slot %0d of frame %0d", trib_valid, cur_slot, cur_frame));
      if (trib_sfm !== {4{sfm_expect}})
        fail($sformatf("sfm %b at slot %0d of frame %0d", trib_sfm, cur_slot, cur_frame));
      for (int k = 0; k < TRIBS; k++)
        for (int half = 0; half < 2; half++) begin
          lane = 2 * trib_pair(k, cur_m) + half;
          expect_word = inserted_expect(lane, cur_frame, cur_slot);
          seen = trib_label[k][256 * half +: 256];
          if (seen === expect_word)
            map_words[map_index(cur_m, k, half)]++;
          else if (!check_carrier(k, half, lane, -1, seen))
            fail($sformatf("trib %0d lane %0d superframe %0d frame %0d slot %0d: %s word %064h, expected %064h",
                           k, lane, cur_m, cur_frame, cur_slot,
                           (cur_frame == 0 && cur_slot > 0) ? "training" : "pilot", seen, expect_word));
        end
      return;
    end

    t = cur_slot - INSERTED;
    if (t == 0) begin
      frame_data = trib_valid[0] === 1'b1;
      if (frame_data) begin
        data_frames_seen++;
        for (lane = 0; lane < LANES; lane++) begin
          if (lanes_exp[lane].full_blocks() == 0)
            fail($sformatf("data frame %0d of superframe %0d, but lane %0d has no full block accepted",
                           cur_frame, cur_m, lane));
          else if (!lanes_exp[lane].take(lane_half(lane, cur_m), $realtime))
            fail($sformatf("lane %0d: first word of data frame %0d of superframe %0d matches no expected block",
                           lane, cur_frame, cur_m));
        end
      end else begin
        idle_frames_seen++;
      end
    end
    if (trib_valid !== {4{frame_data}})
      fail($sformatf("valid %b in data slot %0d of a%s frame", trib_valid, cur_slot, frame_data ? " data" : "n idle"));
    if (trib_sfm !== 4'h0)
      fail($sformatf("sfm %b in data slot %0d", trib_sfm, cur_slot));
    for (int k = 0; k < TRIBS; k++)
      for (int half = 0; half < 2; half++) begin
        lane = 2 * trib_pair(k, cur_m) + half;
        expect_word = frame_data ? lanes_exp[lane].word(t) : '0;
        if (frame_data && data_frames_seen == corrupt_frame && lane == 0 && t == 1)
          expect_word[0] = ~expect_word[0];
        seen = trib_label[k][256 * half +: 256];
        if (frame_data && seen === '0)
          zero_words[lane]++;
        if (seen === expect_word && frame_data)
          map_words[map_index(cur_m, k, half)]++;
        else if (seen !== expect_word && !(frame_data && check_carrier(k, half, lane, t, seen)))
          fail($sformatf("trib %0d lane %0d superframe %0d frame %0d slot %0d (word %0d): %064h, expected %064h",
                         k, lane, cur_m, cur_frame, cur_slot, t, seen, expect_word));
      end
  endfunction

  function void check_word();
    bit all_zero;
    bit sfm;
    bit restart_due;
    bit expect_valid;
    int prev_slot;
    longint latency;

    all_zero = outputs_now() === '0;
    if (trib_sfm !== 4'h0 && trib_sfm !== 4'hF)
      fail($sformatf("tributaries disagree on sfm: %b", trib_sfm));
    sfm = trib_sfm[0] === 1'b1;
    restart_due = sync_expected && word_count == sync_restart_word;

    if (!running) begin
      if (sfm && !cal_stopping) begin
        if (!sync_expected) begin
          fail("superframe started without a sync");
        end else begin
          latency = word_count - sync_e1_word + 1;
          if (sync_latency == 0) begin
            sync_latency = int'(latency);
            $display("sync to first pilot: %0d lane clocks", latency);
            if (latency > 8)
              fail("sync reached its first pilot after more than eight lane clocks");
          end else if (latency != sync_latency) begin
            fail($sformatf("sync reached its first pilot after %0d lane clocks, earlier %0d", latency, sync_latency));
          end
        end
        sync_expected = 0;
        running = 1;
        must_be_low = 0;
        cur_m = 0;
        cur_frame = 0;
        cur_slot = 0;
        superframes_seen++;
        check_content();
      end else begin
        if (must_be_low && !all_zero)
          fail("tributary outputs not low while the calendar is stopped");
        if (sync_expected && word_count - sync_e1_word + 1 > (sync_latency == 0 ? 8 : sync_latency)) begin
          fail("sync did not start the calendar");
          sync_expected = 0;
        end
      end
      return;
    end

    prev_slot = cur_slot;
    cur_slot++;
    if (cur_slot == SLOTS) begin
      cur_slot = 0;
      cur_frame++;
      if (cur_frame == FRAMES) begin
        cur_frame = 0;
        cur_m++;
      end
    end

    // A stop cuts the stream anywhere, so only the moment it lands is watched.
    if (cal_stopping) begin
      expect_valid = cur_slot < INSERTED || (frame_data && cur_slot >= INSERTED);
      if (all_zero && expect_valid) begin
        running = 0;
        must_be_low = 1;
      end
      return;
    end

    if (sfm) begin
      if (cur_frame == 0 && cur_slot == 0) begin
        if (restart_due) begin
          on_schedule_seen++;
          sync_expected = 0;
        end
        superframes_seen++;
        map_boundaries[map_phase]++;
      end else if (restart_due) begin
        if (prev_slot < INSERTED)
          for (int lane = 0; lane < LANES; lane++)
            lanes_exp[lane].head_uncertain = lanes_exp[lane].full_blocks() > 0;
        restarts_seen++;
        superframes_seen++;
        sync_expected = 0;
        cur_m++;
        cur_frame = 0;
        cur_slot = 0;
      end else begin
        fail($sformatf("superframe marker at slot %0d of frame %0d without a sync", cur_slot, cur_frame));
      end
    end else begin
      if (cur_frame == 0 && cur_slot == 0)
        fail("superframe marker missing at the end of a superframe");
      if (restart_due) begin
        fail("off-schedule sync did not restart the superframe");
        sync_expected = 0;
      end
    end
    check_content();
  endfunction

  // Words are sampled at falling dsp_clk_a. In 800G a word starts only at a
  // rising dsp_clk_b, so the outputs must hold across the other edges.
  always @(negedge dsp_clk_a) begin
    if (monitor_on) begin
      if (sel_b && dsp_clk_b !== 1'b1) begin
        if (outputs_now() !== last_outputs)
          fail("tributary outputs changed at a dsp_clk_a edge that is not a dsp_clk_b edge");
      end else begin
        word_count++;
        check_word();
        last_outputs = outputs_now();
        ->word_sampled;
      end
    end
  end

  // Stops of the ingress path and of the lane-clock domain
  function void begin_fec_stop();
    bit maybe_started;
    discard_beats = 1;
    maybe_started = running && (cur_slot >= 50 || cur_slot <= INSERTED);
    for (int lane = 0; lane < LANES; lane++)
      if (maybe_started)
        lanes_exp[lane].keep_started_block();
      else
        lanes_exp[lane].clear();
  endfunction

  function void begin_lane_stop();
    discard_beats = 1;
    if (running)
      cal_stopping = 1;
    for (int lane = 0; lane < LANES; lane++)
      lanes_exp[lane].clear();
  endfunction

  function void expect_stopped();
    cal_stopping = 0;
    running = 0;
    must_be_low = 1;
  endfunction

  // After an ingress stop every lane has a free bank, so once TREADY is back
  // each lane must take the offered beats at the full rate. In 800G the lane
  // clock limits the rate, so the check is made in 1.6T only.
  task automatic check_reopening(input string what);
    longint start_count [LANES];
    int guard;
    if (sel_b)
      return;
    guard = 0;
    do begin
      @(negedge fec_clk);
      guard++;
    end while (tready !== '1 && guard < 400);
    if (tready !== '1) begin
      fail($sformatf("%s: TREADY of lanes %b did not rise again", what, ~tready));
      return;
    end
    foreach (start_count[lane])
      start_count[lane] = accepted[lane];
    repeat (40) @(negedge fec_clk);
    foreach (start_count[lane])
      if (accepted[lane] - start_count[lane] < 36)
        fail($sformatf("%s: lane %0d took %0d beats in the 40 fec_clk cycles after TREADY rose",
                       what, lane, accepted[lane] - start_count[lane]));
  endtask

  function void end_lane_stop();
    discard_beats = 0;
    no_transfer = 0;
    cal_stopping = 0;
    for (int lane = 0; lane < LANES; lane++)
      lanes_exp[lane].set_rot(rot_written[lane]);
  endfunction

  // Waits until no lane offers a beat
  task automatic wait_idle_inputs();
    int guard;
    guard = 0;
    while (tvalid !== '0 && guard < 400) begin
      @(posedge fec_clk);
      guard++;
    end
    if (tvalid !== '0)
      fail($sformatf("TVALID of lanes %b stays high", tvalid));
  endtask

  // Sync and position helpers
  task automatic wait_words(input int count);
    repeat (count) @(word_sampled);
  endtask

  task automatic sync_now();
    sf_sync = 1;
    sync_expected = 1;
    sync_e1_word = word_count + 1;
    sync_restart_word = sync_latency == 0 ? -1 : sync_e1_word + sync_latency - 1;
    wait_words(3);
    sf_sync = 0;
    wait_words(2);
  endtask

  task automatic wait_position(input bit want_data, input int slot);
    int guard;
    guard = 0;
    do begin
      @(word_sampled);
      guard++;
    end while (!(running && cur_slot == slot && (!want_data || frame_data)) && guard < 20000);
    if (guard >= 20000)
      fail($sformatf("no %sframe reached slot %0d", want_data ? "data " : "", slot));
  endtask

  task automatic wait_idle_frame(input int slot);
    int guard;
    guard = 0;
    do begin
      @(word_sampled);
      guard++;
    end while (!(running && cur_slot == slot && !frame_data) && guard < 20000);
    if (guard >= 20000)
      fail($sformatf("no idle frame reached slot %0d", slot));
  endtask

  task automatic start_calendar();
    int guard;
    wait_words(40);
    sync_now();
    guard = 0;
    while (!running && guard < 20) begin
      @(word_sampled);
      guard++;
    end
    if (!running)
      fail("calendar did not start after sf_sync");
  endtask

  task automatic wait_data_frames(input int count, input int frame_limit = 0);
    int target;
    int guard;
    int limit;
    target = data_frames_seen + count;
    limit = frame_limit > 0 ? frame_limit * SLOTS : 40000;
    guard = 0;
    while (data_frames_seen < target && guard < limit) begin
      @(word_sampled);
      guard++;
    end
    if (data_frames_seen < target)
      fail($sformatf("only %0d of %0d data frames arrived within %0d words",
                     data_frames_seen - target + count, count, guard));
  endtask

  // DATA_FRAMES and IDLE_FRAMES against the frames seen at the pins, less the
  // given counts from before a reset. Each is read at slot 40 of a data frame,
  // well after that frame's decision.
  task automatic check_frame_counters(input string what, input int data_base = 0, input int idle_base = 0);
    logic [31:0] data;
    int seen;
    wait_position(1, 40);
    seen = data_frames_seen - data_base;
    reg_read(0, HEAD_DATA_FRAMES, data);
    if (data !== seen)
      fail($sformatf("%s: DATA_FRAMES reads %0d, %0d data frames seen", what, data, seen));
    wait_position(1, 40);
    seen = idle_frames_seen - idle_base;
    reg_read(0, HEAD_IDLE_FRAMES, data);
    if (data !== seen)
      fail($sformatf("%s: IDLE_FRAMES reads %0d, %0d idle frames seen", what, data, seen));
  endtask

  // Rate control
  // With settled set, pending must read 0 as well. clk_sel reads 0 while the
  // switch has both clocks stopped, so only pending shows that a change back
  // to dsp_clk_a has finished.
  task automatic wait_rate_status(input bit held, input bit clk_sel, input bit settled = 0);
    logic [31:0] data;
    logic [2:0] want;
    logic [2:0] mask;
    int tries;
    want = {1'b0, clk_sel, held};
    mask = {settled, 2'b11};
    tries = 0;
    do begin
      reg_read(0, HEAD_RATE_STATUS, data);
      tries++;
    end while ((data[2:0] & mask) !== want && tries < 40);
    if ((data[2:0] & mask) !== want)
      fail($sformatf("RATE_STATUS stays %08h, expected held %0d clk_sel %0d%s", data, held, clk_sel,
                     settled ? " pending 0" : ""));
  endtask

  task automatic hold_on(input bit rate_sel);
    begin_lane_stop();
    reg_write(0, HEAD_RATE_CTRL, {30'd0, rate_sel, 1'b1});
    wait_rate_status(1, sel_b);
    expect_stopped();
    no_transfer = 1;
  endtask

  task automatic hold_off(input bit rate_sel);
    end_lane_stop();
    reg_write(0, HEAD_RATE_CTRL, {30'd0, rate_sel, 1'b0});
    wait_rate_status(0, rate_sel);
  endtask

  task automatic switch_clock(input bit rate_sel);
    reg_write(0, HEAD_RATE_CTRL, {30'd0, rate_sel, 1'b1});
    wait_rate_status(1, rate_sel, 1);
    sel_b = rate_sel;
  endtask

  // Power-on reset and first start
  task automatic bring_up(input bit rate_sel);
    logic [31:0] data;
    rst_fec_n = 0;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    sf_sync = 0;
    #40;
    rst_ring_n = 1;
    #3.1;
    rst_dsp_n = 1;
    #2.3;
    rst_fec_n = 1;
    checks_on = 1;
    monitor_on = 1;
    last_outputs = outputs_now();
    must_be_low = 1;
    check_id("after reset");
    wait_rate_status(1, 0);
    for (int lane = 0; lane < LANES; lane++)
      rot_write(lane, (37 * lane + 11) & 8'hFF);
    if (rate_sel)
      switch_clock(1);
    hold_off(rate_sel);
    start_calendar();
  endtask

  // End-of-run checks on the data path
  task automatic drain_check();
    bit all_full;
    driver_on = 0;
    wait_words(3 * SLOTS);
    all_full = 1;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes_exp[lane].full_blocks() == 0)
        all_full = 0;
    if (all_full)
      fail("every lane holds a full block that never went out");
  endtask

  task automatic report_traffic();
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d beats accepted, %0d dropped by stops, %0d rows, %0d framing errors",
               lane, accepted[lane], dropped[lane], lanes_exp[lane].rows_done, lanes_exp[lane].framing_errors);
    $display("frames: %0d data, %0d idle, %0d superframes, %0d off-schedule restarts, %0d on-schedule syncs",
             data_frames_seen, idle_frames_seen, superframes_seen, restarts_seen, on_schedule_seen);
  endtask

  function real print_acceptance();
    real lowest;
    real pct;
    lowest = 100.0;
    for (int lane = 0; lane < LANES; lane++) begin
      pct = 100.0 * measure_xfers[lane] / measure_cycles;
      if (pct < lowest)
        lowest = pct;
    end
    $display("FIGURE ingress_accept_pct %0.2f", lowest);
    return lowest;
  endfunction

  // Runs
  task automatic run_workload();
    driver_on = 1;
    bring_up(0);
    wait_data_frames(2);
    for (int lane = 0; lane < LANES; lane++)
      measure_xfers[lane] = 0;
    measure_cycles = 0;
    measure = 1;
    wait_words(3 * FRAMES * SLOTS);
    measure = 0;
    if (print_acceptance() < 90.0)
      fail("a lane accepted less than 90% of fec_clk cycles under sustained load");
    drain_check();
  endtask

  task automatic run_m800();
    driver_on = 1;
    bring_up(1);
    wait_data_frames(2);
    for (int lane = 0; lane < LANES; lane++)
      measure_xfers[lane] = 0;
    measure_cycles = 0;
    measure = 1;
    wait_words(FRAMES * SLOTS);
    measure = 0;
    $display("800G ingress acceptance of the lowest lane: %0.2f%%",
             100.0 * measure_xfers[0] / measure_cycles);
    drain_check();
  endtask

  task automatic run_rate_change();
    logic [31:0] data;
    bit ack;
    driver_on = 1;
    bring_up(0);
    wait_data_frames(3);

    // offsets written while running, then 1.6T to 800G
    rot_write(2, 8'h31);
    rot_write(5, 8'h80);
    wait_data_frames(3);
    hold_on(0);
    rot_write(2, 8'h47);
    rot_write(7, 8'h0F);
    switch_clock(1);
    hold_off(1);
    start_calendar();
    wait_data_frames(4);

    // hold and rate_sel back to back, then 800G to 1.6T
    begin_lane_stop();
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h3));
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h1));
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h3), data, ack);
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h1), data, ack);
    rot_write(3, 8'hE5);
    wait_rate_status(1, 0);
    expect_stopped();
    no_transfer = 1;
    sel_b = 0;
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h1, "RATE_STATUS after the switch back");
    hold_off(0);
    start_calendar();
    wait_data_frames(3);

    // From a hold on dsp_clk_a, hold = 0 and then rate_sel = 1 in the next
    // flit, two ring clocks apart at the head. held is still 1 when rate_sel
    // arrives, but the lanes must run on dsp_clk_a, which the word monitor
    // checks, and the selection must wait for the next hold.
    hold_on(0);
    end_lane_stop();
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h0));
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h2));
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h0), data, ack);
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h2), data, ack);
    wait_rate_status(0, 0);
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h4, "RATE_STATUS with rate_sel pending");
    start_calendar();
    wait_data_frames(3);
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h4, "RATE_STATUS with rate_sel pending");
    reg_write(0, HEAD_RATE_CTRL, 32'h0);
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h0, "RATE_STATUS after rate_sel is taken back");
    reg_write(0, HEAD_RATE_CTRL, 32'h2);
    wait_data_frames(1);

    // the next hold applies the waiting selection
    begin_lane_stop();
    reg_write(0, HEAD_RATE_CTRL, 32'h3);
    wait_rate_status(1, 1);
    expect_stopped();
    no_transfer = 1;
    sel_b = 1;

    // Held on dsp_clk_b, rate_sel = 0 and rate_sel = 1 in consecutive flits.
    // The second write meets the switch still busy with the first, so the
    // switch reaches dsp_clk_a, then returns to dsp_clk_b.
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h1));
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h3));
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h1), data, ack);
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h3), data, ack);
    wait_rate_status(1, 1, 1);
    hold_off(1);
    start_calendar();
    wait_data_frames(2);

    // Held, hold = 0 and hold = 1 in consecutive flits. The release is under
    // way when the hold arrives, so the hold waits until held reads 0 and the
    // block ends held with nothing pending. The encoder pauses, because the
    // bench cannot see whether the ingress opens in between.
    driver_on = 0;
    wait_idle_inputs();
    hold_on(1);
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h2));
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h3));
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h2), data, ack);
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h3), data, ack);
    wait_rate_status(1, 1, 1);
    hold_off(1);
    driver_on = 1;
    start_calendar();
    wait_data_frames(2);

    // hold with rate_sel = 0, then hold = 0 in the next flit, while running
    // in 800G. The release waits for held and for the switch, so the whole
    // change runs without the host and the lanes resume on dsp_clk_a. The
    // encoder pauses again.
    driver_on = 0;
    wait_idle_inputs();
    begin_lane_stop();
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h1));
    request_queue.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h0));
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h1), data, ack);
    ring_check(flit(1, 0, HEAD_RATE_CTRL, 32'h0), data, ack);
    wait_rate_status(0, 0, 1);
    expect_stopped();
    sel_b = 0;
    end_lane_stop();
    driver_on = 1;
    start_calendar();
    wait_data_frames(2);
    drain_check();
  endtask

  // While held, the block must be in synchronous reset: the calendar stopped
  // and every lane's ingress stopped with no full bank. The monitor checks
  // that the outputs stay low and the driver that no beat is taken.
  task automatic check_held(input string what);
    reg_expect(0, HEAD_CAL_STATUS, 32'hFFFF_FFFF, 32'h0, {"CAL_STATUS ", what});
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(lane + 1, LANE_STATUS, 32'hE, 32'h2, {"LANE_STATUS ", what});
  endtask

  // The rate change as the specification gives it, 1.6T to 800G and back:
  // hold, wait for held, rate_sel, wait for the new clock with nothing
  // pending, release. Traffic is offered on every lane throughout.
  task automatic run_rate_round_trip();
    driver_on = 1;
    bring_up(0);
    wait_data_frames(3);

    hold_on(0);
    check_held("held in 1.6T");
    switch_clock(1);
    check_held("held in 800G");
    hold_off(1);
    start_calendar();
    wait_data_frames(3);

    hold_on(1);
    check_held("held in 800G");
    switch_clock(0);
    check_held("held in 1.6T");
    hold_off(0);
    start_calendar();
    wait_data_frames(3);
    drain_check();
  endtask

  // rst_fec_n alone for a few cycles, from a given phase of fec_clk
  task automatic fec_reset_pulse(input real phase, input int cycles, input real release_delay,
                                 input bit reopening = 1);
    @(posedge fec_clk);
    #(phase);
    fec_reset_now(cycles, release_delay, reopening);
  endtask

  // rst_fec_n falls now. reopening checks the full rate once TREADY is back,
  // which needs every lane to be offering beats.
  task automatic fec_reset_now(input int cycles, input real release_delay, input bit reopening = 1);
    rst_fec_n = 0;
    begin_fec_stop();

    // two synchronizer edges, then the stop register and TREADY fall
    // together, so a beat can still be taken at the third edge
    repeat (3) @(posedge fec_clk);
    #0.1;
    no_transfer = 1;
    repeat (cycles) @(posedge fec_clk);
    #(release_delay);
    rst_fec_n = 1;
    no_transfer = 0;
    discard_beats = 0;
    if (reopening)
      fork
        check_reopening("after rst_fec_n");
      join_none
  endtask

  task automatic check_kept_registers();
    reg_expect(3, LANE_ROT_OFFSET, 32'hFF, rot_written[2], "ROT_OFFSET after rst_fec_n");
    reg_expect(0, HEAD_SCRATCH, 32'hFFFF_FFFF, 32'h5EC0_0001, "SCRATCH after rst_fec_n");
  endtask

  task automatic run_reset_fec();
    driver_on = 1;
    bring_up(0);
    wait_data_frames(3);
    reg_write(0, HEAD_SCRATCH, 32'h5EC0_0001);

    // early in two data frames that read opposite banks, so that the writer
    // restarts on either bank while the other is still read
    wait_position(1, 20);
    fec_reset_pulse(0.1, 6, 0.3);
    check_kept_registers();
    wait_data_frames(1, 3);
    wait_position(1, 20);
    fec_reset_pulse(0.45, 7, 0.5);
    check_kept_registers();
    wait_data_frames(3, 5);

    // at a random word
    wait_words(random_range(0, 2 * SLOTS));
    fec_reset_pulse(0.85, 8, 0.7);
    check_kept_registers();
    wait_data_frames(3, 5);

    // with full banks waiting: lane 3 pauses, the frames go idle and the other
    // lanes fill both banks, which the clear must drop in every lane
    rows_left[3] = 0;
    wait_idle_frame(20);
    wait_idle_frame(20);
    rows_left[3] = -1;
    fec_reset_pulse(0.3, 6, 0.4);
    check_kept_registers();
    wait_data_frames(3, 5);

    fec_reset_at_decision();
    drain_check();
  endtask

  // rst_fec_n as a data frame is decided in lanes that wait with both banks
  // full. A frame decided before the clear sends the oldest full bank in
  // every lane, and one whose decision met the clear is idle in every lane
  // (specification, "Rows and the interleaver bank" and "The ingress stop").
  // Each step starts with a stop in an idle frame, after which every lane
  // fills bank B first. Lane 7 pauses, so lanes 0 to 6 fill B and then A and
  // wait with the older block in B. Lane 7 is then sent one block at slot 4
  // of an idle frame, which makes the frame two later a data frame, and
  // rst_fec_n falls a quarter of a nanosecond later at each step, across
  // that frame's decision. The scoreboard expects the older block in every
  // lane, or an idle frame. Each step prints what went out and its errors.
  localparam int DECISION_STEPS = 17;
  localparam real DECISION_FIRST_NS = 118.0;
  localparam real DECISION_STEP_NS = 0.25;

  task automatic idle_frame_stop();
    rows_left[LANES - 1] = 0;
    wait_idle_frame(20);
    fec_reset_pulse(0.3, 2, 0.4, 0);
  endtask

  task automatic fec_reset_at_decision();
    int data_before;
    int errors_before;
    real fall_ns;
    for (int step = 0; step < DECISION_STEPS; step++) begin
      idle_frame_stop();
      wait_idle_frame(4);
      wait_idle_frame(4);
      wait_idle_frame(4);
      for (int lane = 0; lane < LANES - 1; lane++)
        if (tready[lane] !== 1'b0)
          fail($sformatf("rst_fec_n at a decision, step %0d: lane %0d has TREADY high, both banks should be full",
                         step, lane));
      if (lanes_exp[LANES - 1].full_blocks() != 0)
        fail($sformatf("rst_fec_n at a decision, step %0d: lane 7 holds a block before it was sent one", step));
      data_before = data_frames_seen;
      errors_before = errors;
      rows_left[LANES - 1] = ROWS;
      fall_ns = DECISION_FIRST_NS + step * DECISION_STEP_NS;
      #(fall_ns);
      fec_reset_now(1, 0.4, 0);
      rows_left[LANES - 1] = 0;
      wait_words(3 * SLOTS);
      $display("rst_fec_n at a decision, step %0d: fall %0.2f ns after slot 4, %0d data frame(s), %0d error(s)",
               step, fall_ns, data_frames_seen - data_before, errors - errors_before);
    end
    idle_frame_stop();
    rows_left[LANES - 1] = -1;
    wait_data_frames(2, 8);
  endtask

  // CAL_STATUS and the head's counters through short rst_dsp_n pulses in
  // mid-traffic. Their copy is at most 32 lane clocks old, so every read that
  // the head takes from 34 lane clocks after the fall until the next sf_sync
  // must return 0, on either side of the release. Whether a stale copy shows
  // depends on where the fall meets the head's snapshot handshake, whose
  // timing follows the last release. Each pulse therefore falls one ring clock
  // later after the previous release than the one before. Six such steps
  // cover a cycle of the handshake in 1.6T and eight in 800G.
  localparam int HEAD_READS = 12;
  localparam int FALL_RING_CLOCKS = 110;

  function string head_name(int addr);
    case (addr)
      HEAD_CAL_STATUS: return "CAL_STATUS";
      HEAD_SYNC_ERRORS: return "SYNC_ERRORS";
      HEAD_DATA_FRAMES: return "DATA_FRAMES";
      HEAD_IDLE_FRAMES: return "IDLE_FRAMES";
      default: return $sformatf("head register %0h", addr);
    endcase
  endfunction

  task automatic head_reads_through_dsp_resets(input real pulse_ns, input int pulses);
    logic [43:0] requests [$];
    logic [31:0] data;
    bit ack;
    realtime fall_ns;
    realtime release_ns;
    for (int i = 0; i < HEAD_READS; i++)
      requests.push_back(flit(0, 0, HEAD_CAL_STATUS + i % 4, '0));

    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0)
        start_calendar();
      wait_position(1, 30);
      reg_read(0, HEAD_CAL_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("CAL_STATUS reads %08h with the calendar running", data));

      // the fall 1.5 ns after a ring edge, the release 2.5 ns after one
      if (pulse == 0) begin
        @(posedge ring_clk);
        #1.5;
      end else if (release_ns + 4.0 * (FALL_RING_CLOCKS + pulse) - 1.0 > $realtime) begin
        #(release_ns + 4.0 * (FALL_RING_CLOCKS + pulse) - 1.0 - $realtime);
      end else begin
        fail("traffic after rst_dsp_n took too long for the next pulse");
      end
      rst_dsp_n = 0;
      fall_ns = $realtime;
      begin_lane_stop();
      fork
        begin
          repeat (3) @(posedge fec_clk);
          #0.1;
          no_transfer = 1;
          #(8 * lane_period_ns());
          expect_stopped();
          #(fall_ns + pulse_ns - $realtime);
          rst_dsp_n = 1;
          release_ns = $realtime;
          end_lane_stop();
          fork
            check_reopening("after rst_dsp_n");
          join_none
        end
        begin
          #(34 * lane_period_ns());
          foreach (requests[i])
            request_queue.push_back(requests[i]);
        end
      join

      foreach (requests[i]) begin
        ring_check(requests[i], data, ack);
        if (data !== 32'h0)
          fail($sformatf("%s reads %08h in read %0d of %0d after rst_dsp_n for %0.1f ns, expected 0",
                         head_name(HEAD_CAL_STATUS + i % 4), data, i + 1, HEAD_READS, pulse_ns));
      end
    end
    start_calendar();
    wait_data_frames(2);
  endtask

  task automatic run_reset_dsp();
    real phases [3] = '{0.2, 0.9, 0.55};
    driver_on = 1;
    bring_up(0);
    wait_data_frames(3);
    head_reads_through_dsp_resets(45.0, 7);
    foreach (phases[i]) begin
      wait_words(random_range(0, 2 * SLOTS));
      @(posedge fec_clk);
      #(phases[i]);
      rst_dsp_n = 0;
      begin_lane_stop();
      repeat (3) @(posedge fec_clk);
      #0.1;
      no_transfer = 1;
      #(8 * lane_period_ns());
      expect_stopped();
      #(20.0 + 3.3 * i);
      rst_dsp_n = 1;
      end_lane_stop();
      fork
        check_reopening("after rst_dsp_n");
      join_none
      reg_expect(6, LANE_ROT_OFFSET, 32'hFF, rot_written[5], "ROT_OFFSET after rst_dsp_n");
      reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF, 32'h0, "SYNC_ERRORS after rst_dsp_n");
      start_calendar();
      wait_data_frames(3);

      // the last reset in 800G, where the clock must stay on dsp_clk_b
      if (i == 1) begin
        hold_on(0);
        switch_clock(1);
        hold_off(1);
        start_calendar();
        wait_data_frames(2);
      end
    end
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h2, "RATE_STATUS after rst_dsp_n in 800G");

    // hold = 1 written during rst_dsp_n with the lanes released. The head
    // sees held while the reset lasts, so the hold waits for the reset to
    // end and the block ends held. The encoder pauses, because the lanes can
    // run for a moment between the two.
    driver_on = 0;
    wait_idle_inputs();
    rst_dsp_n = 0;
    begin_lane_stop();
    #(120.0);
    expect_stopped();
    reg_write(0, HEAD_RATE_CTRL, 32'h3);
    reg_expect(0, HEAD_RATE_STATUS, 32'h7, 32'h7, "RATE_STATUS with a hold written in rst_dsp_n");
    rst_dsp_n = 1;
    wait_rate_status(1, 1, 1);
    hold_off(1);
    driver_on = 1;
    start_calendar();
    wait_data_frames(2);
    head_reads_through_dsp_resets(49.0, 9);
    drain_check();
  endtask

  // CAL_STATUS and the head's counters from the end of a 65 ns ring reset in
  // mid-traffic, the given register first. The reset sets hold, and the lanes
  // have been held for more than 32 lane clocks when the first read arrives,
  // so every read must return 0. An encoder pause first gives an idle frame,
  // so that neither frame counter is 0 before the reset.
  task automatic head_reads_after_ring_reset(input int first);
    logic [43:0] requests [$];
    logic [31:0] data;
    bit ack;
    driver_on = 0;
    wait_idle_frame(10);
    driver_on = 1;
    wait_position(1, 30);
    for (int i = 0; i < 8; i++)
      requests.push_back(flit(0, 0, HEAD_CAL_STATUS + (first - HEAD_CAL_STATUS + i) % 4, '0));

    @(posedge fec_clk);
    #0.4;
    rst_ring_n = 0;
    begin_lane_stop();
    for (int lane = 0; lane < LANES; lane++)
      rot_written[lane] = 0;
    #20.0;
    foreach (requests[i])
      request_queue.push_back(requests[i]);
    #45.0;
    rst_ring_n = 1;
    ring_ready_delay = -1;

    foreach (requests[i]) begin
      ring_check(requests[i], data, ack);
      if (ack !== 1'b1 || data !== 32'h0)
        fail($sformatf("%s reads %08h (ack %0d) in read %0d after rst_ring_n, expected 0",
                       head_name(HEAD_CAL_STATUS + (first - HEAD_CAL_STATUS + i) % 4), data, ack, i + 1));
    end
    wait_rate_status(1, 0);
    expect_stopped();
    no_transfer = 1;
    hold_off(0);
    start_calendar();
    wait_data_frames(2);
  endtask

  task automatic run_reset_ring();
    real phases [2] = '{0.15, 0.6};
    logic [43:0] request;
    logic [31:0] data;
    bit ack;
    driver_on = 1;
    bring_up(1);
    wait_data_frames(3);

    // first in 800G, where the switch must wait for the lanes to be held
    foreach (phases[i]) begin
      reg_write(0, HEAD_SCRATCH, 32'h0000_BEEF);
      wait_words(random_range(0, SLOTS));

      // the flit is already offered when the reset falls, mid ring cycle
      request = flit(0, 0, HEAD_RATE_CTRL, '0);
      @(posedge ring_clk);
      #0.1;
      request_queue.push_back(request);
      #0.9;
      @(posedge fec_clk);
      #(phases[i]);
      rst_ring_n = 0;
      begin_lane_stop();
      for (int lane = 0; lane < LANES; lane++)
        rot_written[lane] = 0;
      #(120 + 1.1 * i);
      rst_ring_n = 1;
      ring_ready_delay = -1;
      ring_check(request, data, ack);
      if (ack !== 1'b1 || data !== 32'h1)
        fail($sformatf("first access after rst_ring_n: ack %0d, RATE_CTRL %08h", ack, data));
      wait_rate_status(1, 0);
      sel_b = 0;
      expect_stopped();
      no_transfer = 1;
      reg_expect(0, HEAD_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after rst_ring_n");
      for (int lane = 0; lane < LANES; lane++)
        reg_expect(lane + 1, LANE_ROT_OFFSET, 32'hFF, 32'h0, "ROT_OFFSET after rst_ring_n");
      rot_write(4, 8'h99);
      hold_off(0);
      start_calendar();
      wait_data_frames(3);
    end

    head_reads_after_ring_reset(HEAD_CAL_STATUS);
    head_reads_after_ring_reset(HEAD_DATA_FRAMES);
    head_reads_after_ring_reset(HEAD_IDLE_FRAMES);
    drain_check();
  endtask

  // rst_dsp_n falls and the lane-clock domain stops
  task automatic dsp_reset_on();
    @(posedge fec_clk);
    #0.3;
    rst_dsp_n = 0;
    begin_lane_stop();
    repeat (3) @(posedge fec_clk);
    #0.1;
    no_transfer = 1;
    #(8 * lane_period_ns());
    expect_stopped();
  endtask

  // Counter clears sent back to back, each acknowledged
  task automatic clear_counters(input logic [43:0] requests [$]);
    logic [31:0] data;
    bit ack;
    foreach (requests[i])
      request_queue.push_back(requests[i]);
    foreach (requests[i]) begin
      ring_check(requests[i], data, ack);
      if (ack !== 1'b1)
        fail($sformatf("counter clear %011h not acknowledged", requests[i]));
    end
  endtask

  task automatic run_framing();
    localparam int FIRST_BLOCKS = 6;
    localparam int SHORT_ROWS = 17 * ROWS;
    localparam int ALL_ROWS = FIRST_BLOCKS * ROWS + SHORT_ROWS;
    localparam int STOP_BAD_GROUPS = 6;
    logic [43:0] requests [$];
    int bad_groups [LANES];
    int zero_rows [LANES];
    driver_on = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      rows_left[lane] = 2 * ROWS;
      repeat (FIRST_BLOCKS * ROWS)
        group_sizes[lane].push_back(BEATS);
    end
    // row 5 of block 1 with TLAST on its third beat
    group_sizes[2][ROWS + 5] = 3;
    // TLAST on the first and second beat
    group_sizes[4][2 * ROWS + 7] = 1;
    group_sizes[1][3 * ROWS] = 2;
    // late TLAST: five beats and eight beats, two row places each
    group_sizes[5][ROWS + 3] = 5;
    group_sizes[5].delete(ROWS + 4);
    group_sizes[7][4 * ROWS + 14] = 8;
    group_sizes[7].delete(4 * ROWS + 15);
    // a bad group that ends a block and a long one across a block boundary
    group_sizes[0][ROWS - 1] = 2;
    group_sizes[6][3 * ROWS - 1] = 7;
    group_sizes[6].delete(3 * ROWS);
    // then lane 0 sends TLAST on every beat, so that its counter passes 256
    repeat (SHORT_ROWS)
      group_sizes[0].push_back(1);
    bad_groups = '{1 + SHORT_ROWS, 1, 1, 0, 1, 1, 1, 1};
    zero_rows = '{1 + SHORT_ROWS, 1, 1, 0, 1, 2, 2, 2};
    driver_on = 1;
    bring_up(0);

    // rst_fec_n while block 1 is read, with nothing else accepted yet. The
    // block must still go out whole, its damaged rows as zeros.
    wait_data_frames(2);
    @(posedge fec_clk);
    #0.2;
    rst_fec_n = 0;
    begin_fec_stop();
    repeat (8) @(posedge fec_clk);
    #0.4;
    rst_fec_n = 1;
    discard_beats = 0;
    for (int lane = 0; lane < LANES; lane++)
      rows_left[lane] = ALL_ROWS - 2 * ROWS;
    wait_data_frames(ALL_ROWS / ROWS - 2);
    wait_words(2 * SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_exp[lane].framing_errors != bad_groups[lane])
        fail($sformatf("lane %0d: bench counted %0d bad groups, %0d injected",
                       lane, lanes_exp[lane].framing_errors, bad_groups[lane]));
      // Only the rows of bad groups read as zeros, four words a row.
      if (zero_words[lane] != BEATS * zero_rows[lane])
        fail($sformatf("lane %0d: %0d zero words sent, %0d expected from %0d damaged rows",
                       lane, zero_words[lane], BEATS * zero_rows[lane], zero_rows[lane]));
      reg_expect(lane + 1, LANE_FRAMING_ERRORS, 32'hFFFF, bad_groups[lane], "FRAMING_ERRORS");
      reg_expect(lane + 1, LANE_ROWS, 32'hFFFF_FFFF, ALL_ROWS, "ROWS");
      reg_expect(lane + 1, LANE_STATUS, 32'hF, 32'h1, "LANE_STATUS after the last block");
    end
    reg_write(8, LANE_FRAMING_ERRORS, 32'h0);
    reg_write(8, LANE_ROWS, 32'h0);
    reg_write(1, LANE_ROWS, 32'h0);
    reg_write(1, LANE_SCRATCH, 32'h0000_0F0F);
    wait_words(48);
    reg_expect(8, LANE_FRAMING_ERRORS, 32'hFFFF, 32'h0, "FRAMING_ERRORS after clear");
    reg_expect(8, LANE_ROWS, 32'hFFFF_FFFF, 32'h0, "ROWS after clear");
    reg_expect(1, LANE_ROWS, 32'hFFFF_FFFF, 32'h0, "ROWS after clear");
    reg_expect(1, LANE_FRAMING_ERRORS, 32'hFFFF, bad_groups[0], "FRAMING_ERRORS after other writes to its node");
    reg_expect(3, LANE_FRAMING_ERRORS, 32'hFFFF, 32'h1, "FRAMING_ERRORS of another lane");

    // Both counters of every lane cleared during rst_dsp_n. Six one-beat
    // groups and ten good rows wait at every port for the release, and the
    // counters must count all of them. The release is timed from a ring edge,
    // so that a clear sent after it would land among the first rows at any
    // fec_clk phase.
    dsp_reset_on();
    requests.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      requests.push_back(flit(1, lane + 1, LANE_FRAMING_ERRORS, 32'hFFFF_FFFF));
      requests.push_back(flit(1, lane + 1, LANE_ROWS, 32'hFFFF_FFFF));
    end
    clear_counters(requests);
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (STOP_BAD_GROUPS)
        group_sizes[lane].push_back(1);
      repeat (ROWS - STOP_BAD_GROUPS)
        group_sizes[lane].push_back(BEATS);
      rows_left[lane] = ROWS;
    end
    wait_words(8);
    @(posedge ring_clk);
    #2.5;
    rst_dsp_n = 1;
    end_lane_stop();
    wait_idle_inputs();
    wait_words(64);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane + 1, LANE_FRAMING_ERRORS, 32'hFFFF, STOP_BAD_GROUPS,
                 "FRAMING_ERRORS after a clear written in rst_dsp_n");
      reg_expect(lane + 1, LANE_ROWS, 32'hFFFF_FFFF, ROWS, "ROWS after a clear written in rst_dsp_n");
    end
    start_calendar();
    wait_data_frames(1);
  endtask

  // Off-schedule sync whose first word replaces the given slot of a data
  // frame at the pins. The calendar restarts from one slot earlier, because
  // the pins trail it by four lane clocks and the sync takes two.
  task automatic sync_in_data_frame(input int slot);
    wait_position(1, slot - sync_latency);
    sync_now();
    wait_data_frames(2, 4);
  endtask

  task automatic run_sync();
    logic [43:0] requests [$];
    int data_base;
    int idle_base;
    driver_on = 1;
    bring_up(0);
    wait_data_frames(2);

    // Off schedule in data frames. The calendar is at slot 39 in the middle
    // of the read, at 67 as the last address goes out, at 68 as the bank is
    // released, and at 70 when the writer is already filling that bank.
    sync_in_data_frame(40);
    sync_in_data_frame(68);
    sync_in_data_frame(69);
    sync_in_data_frame(71);

    // on schedule: the restart would land exactly on the next superframe
    do
      wait_position(0, SLOTS - sync_latency);
    while (cur_frame != FRAMES - 1);
    sync_now();
    wait_data_frames(2);

    // during an idle frame
    driver_on = 0;
    wait_idle_frame(40 - sync_latency);
    sync_now();
    wait_words(SLOTS);
    driver_on = 1;
    wait_data_frames(3);
    if (restarts_seen != 5 || on_schedule_seen != 1)
      fail($sformatf("%0d restarts and %0d on-schedule syncs, expected 5 and 1", restarts_seen, on_schedule_seen));
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF, 32'd5, "SYNC_ERRORS");
    check_frame_counters("after the syncs");
    reg_write(0, HEAD_SYNC_ERRORS, 32'h0);
    wait_words(48);
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF, 32'd0, "SYNC_ERRORS after clear");

    // The head's counters cleared during rst_dsp_n. sf_sync starts the
    // calendar right after the release and an off-schedule sync follows 20
    // lane clocks later, and every event after the release must be counted.
    dsp_reset_on();
    requests.delete();
    requests.push_back(flit(1, 0, HEAD_SYNC_ERRORS, 32'h0));
    requests.push_back(flit(1, 0, HEAD_DATA_FRAMES, 32'h0));
    requests.push_back(flit(1, 0, HEAD_IDLE_FRAMES, 32'h0));
    clear_counters(requests);
    data_base = data_frames_seen;
    idle_base = idle_frames_seen;
    rst_dsp_n = 1;
    end_lane_stop();
    wait_words(8);
    sync_now();
    wait_words(15);
    sync_now();
    wait_data_frames(1);
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF, 32'd1, "SYNC_ERRORS after a clear written in rst_dsp_n");
    check_frame_counters("after clears written in rst_dsp_n", data_base, idle_base);
    drain_check();
  endtask

  // LANE_STATUS of every lane read back to back while the lane-clock domain
  // stops, with both banks full and the calendar stopped. Reads in descending
  // node order reach their nodes in eight consecutive ring clocks out of every
  // sixteen, so two passes with the order shifted cover every ring clock of
  // the stop. In a hold pass the fifth flit is the hold write, and the shifts
  // 0 and 6 together cover its own ring clock and the eleven after it.
  localparam int STATUS_FLITS = 24;
  localparam int HOLD_FLIT = 4;

  task automatic status_through_stop(input bit by_reset, input int offset);
    logic [43:0] requests [$];
    logic [31:0] data;
    bit ack;
    int lane;
    int landed;
    int unlanded;
    string what;
    what = by_reset ? "rst_dsp_n" : "hold";

    for (int i = 0; i < LANES; i++)
      rows_left[i] = 2 * ROWS;
    wait_words(250);

    for (int k = 0; k < STATUS_FLITS; k++)
      if (!by_reset && k == HOLD_FLIT)
        requests.push_back(flit(1, 0, HEAD_RATE_CTRL, 32'h1));
      else
        requests.push_back(flit(0, LANES - (k + offset) % LANES, LANE_STATUS, '0));
    if (!by_reset)
      begin_lane_stop();
    foreach (requests[k])
      request_queue.push_back(requests[k]);

    // rst_dsp_n falls 1.5 ns after the tenth ring edge from the first read
    if (by_reset) begin
      do begin
        @(posedge ring_clk);
        #0.1;
      end while (request_queue.size() == STATUS_FLITS);
      #41.4;
      rst_dsp_n = 0;
      begin_lane_stop();
    end

    landed = 0;
    unlanded = 0;
    foreach (requests[k]) begin
      ring_check(requests[k], data, ack);
      if (requests[k][43])
        continue;
      lane = LANES - 1 - (k + offset) % LANES;
      if (data[0] === 1'b1) begin
        landed++;
      end else begin
        unlanded++;
        if (data[3:2] !== 2'd0)
          fail($sformatf("LANE_STATUS through %s: lane %0d reads %08h, full banks with config_landed 0",
                         what, lane, data));
      end
    end
    if (landed == 0 || unlanded == 0)
      fail($sformatf("LANE_STATUS through %s: %0d reads with config_landed 1 and %0d with 0, %s",
                     what, landed, unlanded, "so the reads missed the stop"));

    if (by_reset) begin
      rst_dsp_n = 1;
      end_lane_stop();
    end else begin
      wait_rate_status(1, 0);
      expect_stopped();
      no_transfer = 1;
      hold_off(0);
    end
  endtask

  task automatic run_regs();
    logic [43:0] request;
    logic [31:0] data;
    bit ack;
    int frames_before;
    int m_before;

    // reset values while held, with a flit waiting from the first cycle
    rst_fec_n = 0;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    sf_sync = 0;
    request = flit(0, 0, HEAD_ID, '0);
    request_queue.push_back(request);
    #40;
    rst_dsp_n = 1;
    rst_fec_n = 1;
    checks_on = 1;
    monitor_on = 1;
    last_outputs = outputs_now();
    must_be_low = 1;
    #9.1;
    rst_ring_n = 1;
    ring_check(request, data, ack);
    if (ack !== 1'b1)
      fail("first access after reset not acknowledged");
    else if (data !== ID_VALUE)
      fail($sformatf("ID mismatch in the first access after reset: %08h, expected %08h", data, ID_VALUE));
    wait_rate_status(1, 0);
    reg_expect(0, HEAD_RATE_CTRL, 32'hFFFF_FFFF, 32'h1, "RATE_CTRL reset");
    reg_expect(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF, 32'h1, "RATE_STATUS reset");
    reg_expect(0, HEAD_CAL_STATUS, 32'hFFFF_FFFF, 32'h0, "CAL_STATUS reset");
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF_FFFF, 32'h0, "SYNC_ERRORS reset");
    reg_expect(0, HEAD_DATA_FRAMES, 32'hFFFF_FFFF, 32'h0, "DATA_FRAMES reset");
    reg_expect(0, HEAD_IDLE_FRAMES, 32'hFFFF_FFFF, 32'h0, "IDLE_FRAMES reset");
    reg_expect(0, HEAD_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH reset");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane + 1, LANE_ID, 32'hFFFF_FFFF, lane, "LANE_ID");
      reg_expect(lane + 1, LANE_ROT_OFFSET, 32'hFFFF_FFFF, 32'h0, "ROT_OFFSET reset");
      reg_expect(lane + 1, LANE_STATUS, 32'hFFFF_FFFE, 32'h2, "LANE_STATUS while held");
      reg_expect(lane + 1, LANE_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS reset");
      reg_expect(lane + 1, LANE_ROWS, 32'hFFFF_FFFF, 32'h0, "ROWS reset");
      reg_expect(lane + 1, LANE_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH reset");
    end

    // read-only registers take writes without effect
    reg_write(0, HEAD_ID, 32'h0);
    check_id("after a write");
    reg_write(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF);
    reg_expect(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF, 32'h1, "RATE_STATUS after a write");
    reg_write(0, HEAD_CAL_STATUS, 32'hFFFF_FFFF);
    reg_expect(0, HEAD_CAL_STATUS, 32'hFFFF_FFFF, 32'h0, "CAL_STATUS after a write");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane + 1, LANE_ID, 32'h7);
      reg_expect(lane + 1, LANE_ID, 32'hFFFF_FFFF, lane, "LANE_ID after a write");
      reg_write(lane + 1, LANE_STATUS, 32'hFFFF_FFFF);
      reg_expect(lane + 1, LANE_STATUS, 32'hFFFF_FFFE, 32'h2, "LANE_STATUS after a write");
    end

    // read-write registers and unlisted bits
    reg_write(0, HEAD_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(0, HEAD_SCRATCH, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(0, HEAD_RATE_CTRL, 32'hFFFF_FFFD);
    reg_expect(0, HEAD_RATE_CTRL, 32'hFFFF_FFFF, 32'h1, "RATE_CTRL unlisted bits");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane + 1, LANE_SCRATCH, 32'h1000_0000 + lane);
      rot_write(lane, 32'hFFFF_FF00 | (8'h13 * (lane + 1)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane + 1, LANE_SCRATCH, 32'hFFFF_FFFF, 32'h1000_0000 + lane, "lane SCRATCH");
      reg_expect(lane + 1, LANE_ROT_OFFSET, 32'hFFFF_FFFF, (8'h13 * (lane + 1)) & 8'hFF, "ROT_OFFSET");
    end

    // missing addresses and nodes
    reg_missing(0, 0, 8'h08);
    reg_missing(1, 0, 8'h3F);
    reg_missing(0, 1, 8'h06);
    reg_missing(1, 8, 8'h3F);
    reg_missing(0, 9, 8'h00);
    reg_missing(1, 15, 8'h01);
    request = flit(0, 11, 8'h00, '0) | 44'h1;
    request_queue.push_back(request);
    ring_check(request & ~44'h1, data, ack);
    if (ack !== 1'b0)
      fail("a request with ack set came back acknowledged from a missing node");

    // three flits in flight come back in order
    request_queue.push_back(flit(0, 0, HEAD_SCRATCH, '0));
    request_queue.push_back(flit(0, 12, 8'h02, 32'h0000_1234));
    request_queue.push_back(flit(0, 5, LANE_SCRATCH, '0));
    ring_check(flit(0, 0, HEAD_SCRATCH, '0), data, ack);
    if (!ack || data !== 32'hA5A5_5A5A)
      fail("first of three flits in flight");
    ring_check(flit(0, 12, 8'h02, 32'h0000_1234), data, ack);
    if (ack)
      fail("second of three flits in flight acknowledged by a missing node");
    ring_check(flit(0, 5, LANE_SCRATCH, '0), data, ack);
    if (!ack || data !== 32'h1000_0004)
      fail("third of three flits in flight");

    // a write and reads of one register in flight together are served in the
    // order in which they entered
    request_queue.push_back(flit(1, 0, HEAD_SCRATCH, 32'h0F1E_2D3C));
    request_queue.push_back(flit(0, 0, HEAD_SCRATCH, '0));
    request_queue.push_back(flit(0, 6, LANE_SCRATCH, '0));
    request_queue.push_back(flit(1, 6, LANE_SCRATCH, 32'h7777_0006));
    request_queue.push_back(flit(0, 6, LANE_SCRATCH, '0));
    ring_check(flit(1, 0, HEAD_SCRATCH, 32'h0F1E_2D3C), data, ack);
    ring_check(flit(0, 0, HEAD_SCRATCH, '0), data, ack);
    if (!ack || data !== 32'h0F1E_2D3C)
      fail($sformatf("read behind a write of SCRATCH returns %08h", data));
    ring_check(flit(0, 6, LANE_SCRATCH, '0), data, ack);
    if (!ack || data !== 32'h1000_0005)
      fail($sformatf("read ahead of a write of lane 5 SCRATCH returns %08h", data));
    ring_check(flit(1, 6, LANE_SCRATCH, 32'h7777_0006), data, ack);
    ring_check(flit(0, 6, LANE_SCRATCH, '0), data, ack);
    if (!ack || data !== 32'h7777_0006)
      fail($sformatf("read behind a write of lane 5 SCRATCH returns %08h", data));

    // Both banks of every lane fill before the first sync, and the bank that
    // filled first must go out first.
    driver_on = 1;
    hold_off(0);
    wait_words(250);
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(lane + 1, LANE_STATUS, 32'hF, 32'h9, "LANE_STATUS with both banks full");
    start_calendar();
    wait_data_frames(4);

    // a pause of the encoder gives idle frames for the counters
    driver_on = 0;
    wait_idle_frame(10);
    driver_on = 1;
    wait_data_frames(2);

    // running: status and counters
    wait_position(1, 30);
    m_before = cur_m;
    reg_read(0, HEAD_CAL_STATUS, data);
    if (data[31:3] !== 0 || data[0] !== 1'b1 || (data[2:1] !== 2'(m_before) && data[2:1] !== 2'(cur_m)))
      fail($sformatf("CAL_STATUS reads %08h in superframe %0d", data, cur_m));
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(lane + 1, LANE_STATUS, 32'h3, 32'h1, "LANE_STATUS running");
    // The head reads its copy within a few ring cycles, long before the
    // response returns, so the count at the request is the one to match.
    wait_position(1, 40);
    frames_before = data_frames_seen;
    reg_read(0, HEAD_DATA_FRAMES, data);
    if (data !== frames_before)
      fail($sformatf("DATA_FRAMES reads %0d, %0d data frames seen", data, frames_before));
    wait_position(1, 40);
    frames_before = idle_frames_seen;
    reg_read(0, HEAD_IDLE_FRAMES, data);
    if (data !== frames_before || frames_before == 0)
      fail($sformatf("IDLE_FRAMES reads %0d, %0d idle frames seen", data, frames_before));
    wait_position(1, 40);
    frames_before = data_frames_seen;
    reg_write(0, HEAD_DATA_FRAMES, 32'h0);
    wait_position(1, 40);
    reg_expect(0, HEAD_DATA_FRAMES, 32'hFFFF_FFFF, data_frames_seen - frames_before, "DATA_FRAMES after clear");
    wait_position(1, 40);
    frames_before = idle_frames_seen;
    reg_write(0, HEAD_IDLE_FRAMES, 32'h0);
    wait_position(1, 40);
    reg_expect(0, HEAD_IDLE_FRAMES, 32'hFFFF_FFFF, idle_frames_seen - frames_before, "IDLE_FRAMES after clear");
    reg_read(1, LANE_ROWS, data);
    if (data == 0 || data > lanes_exp[0].rows_done)
      fail($sformatf("ROWS of lane 0 reads %0d, %0d rows accepted", data, lanes_exp[0].rows_done));

    // off-schedule sync counted, counter cleared
    wait_position(1, 40 - sync_latency);
    sync_now();
    wait_data_frames(1);
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF_FFFF, 32'h1, "SYNC_ERRORS after a sync");
    reg_write(0, HEAD_SYNC_ERRORS, 32'hFFFF_FFFF);
    wait_words(48);
    reg_expect(0, HEAD_SYNC_ERRORS, 32'hFFFF_FFFF, 32'h0, "SYNC_ERRORS after clear");

    // counters read 0 in hold
    hold_on(0);
    reg_expect(0, HEAD_DATA_FRAMES, 32'hFFFF_FFFF, 32'h0, "DATA_FRAMES in hold");
    reg_expect(1, LANE_ROWS, 32'hFFFF_FFFF, 32'h0, "ROWS in hold");
    reg_expect(0, HEAD_CAL_STATUS, 32'h1, 32'h0, "CAL_STATUS in hold");

    // LANE_STATUS as the lane-clock domain stops with both banks full
    for (int lane = 0; lane < LANES; lane++)
      rows_left[lane] = 0;
    hold_off(0);
    status_through_stop(1, 0);
    status_through_stop(1, 4);
    status_through_stop(0, 0);
    status_through_stop(0, 6);

    // Read order after a wait with both banks full. Lanes 0 to 6 fill both
    // banks and hold block 2 at the port while lane 7 has block 0 only. Once
    // block 0 has gone out, lanes 0 to 6 refill bank A with block 2, and lane
    // 7 gets blocks 1 and 2 two frames later. The scoreboard then expects
    // block 1 and block 2 in every lane.
    for (int lane = 0; lane < LANES - 1; lane++)
      rows_left[lane] = 3 * ROWS;
    rows_left[LANES - 1] = ROWS;
    wait_words(250);
    for (int lane = 0; lane < LANES - 1; lane++) begin
      reg_expect(lane + 1, LANE_STATUS, 32'hF, 32'h9, "LANE_STATUS with both banks full and a block waiting");
      if (tready[lane] !== 1'b0)
        fail($sformatf("lane %0d: TREADY is high with both banks full and a block waiting", lane));
    end
    reg_expect(LANES, LANE_STATUS, 32'hF, 32'h5, "LANE_STATUS with one bank full");
    start_calendar();
    wait_data_frames(1);
    wait_idle_frame(10);
    wait_idle_frame(10);
    rows_left[LANES - 1] = 2 * ROWS;
    wait_data_frames(2, 6);
    drain_check();
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    int node;
    gap_percent = 25;
    ring_stall = 1;
    driver_on = 1;
    bring_up(0);
    wait_data_frames(2);
    for (int i = 0; i < 24; i++) begin
      node = random_range(0, LANES);
      value = random32();
      reg_write(node, node == 0 ? HEAD_SCRATCH : LANE_SCRATCH, value);
      reg_expect(node, node == 0 ? HEAD_SCRATCH : LANE_SCRATCH, 32'hFFFF_FFFF, value, "SCRATCH under backpressure");
    end
    wait_data_frames(4);
    gap_percent = 0;
    drain_check();
  endtask

  // Tributary mapping
  // Every tributary and half is checked against its lane pair for all four
  // values of m mod 4 in each phase of the run: the first start, the restart
  // after a hold, 800G after the rate change and 1.6T after the change back,
  // and for m = 0 after rst_dsp_n. Each phase ends in a superframe with m mod 4
  // other than 0, so that a superframe count that does not restart at 0 shows
  // at the pins. The rate change takes the steps of the rate round trip, with
  // its checks while held.
  task automatic wait_superframe(input int m);
    int guard;
    guard = 0;
    while (!(running && cur_m == m) && guard < 2 * FRAMES * SLOTS) begin
      @(word_sampled);
      guard++;
    end
    if (!(running && cur_m == m))
      fail($sformatf("superframe %0d did not start", m));
  endtask

  // CAL_STATUS in a data frame, away from a superframe boundary
  task automatic check_rotation();
    logic [31:0] data;
    int m_before;
    wait_position(1, 20);
    m_before = cur_m;
    reg_read(0, HEAD_CAL_STATUS, data);
    if (data[0] !== 1'b1 || (data[2:1] !== 2'(m_before) && data[2:1] !== 2'(cur_m)))
      fail($sformatf("CAL_STATUS reads %08h in superframe %0d", data, cur_m));
    else if (m_before == cur_m)
      map_rotations[map_phase * 4 + cur_m % 4]++;
  endtask

  // An off-schedule sync in a data frame starts the next superframe.
  task automatic cut_superframe();
    int m;
    m = cur_m;
    wait_position(1, 40 - sync_latency);
    sync_now();
    wait_data_frames(1, 3);
    if (cur_m != m + 1)
      fail($sformatf("superframe %0d after an off-schedule sync in superframe %0d", cur_m, m));
  endtask

  task automatic end_mapping_phase(input string what, input int values, input int boundaries);
    int fewest;
    fewest = -1;
    for (int m = 0; m < values; m++) begin
      if (map_rotations[map_phase * 4 + m] == 0)
        fail($sformatf("mapping %s: CAL_STATUS not read with m mod 4 = %0d", what, m));
      for (int k = 0; k < TRIBS; k++)
        for (int half = 0; half < 2; half++) begin
          if (map_words[map_index(m, k, half)] < SLOTS)
            fail($sformatf("mapping %s: %0d words checked on trib %0d half %0d with m mod 4 = %0d",
                           what, map_words[map_index(m, k, half)], k, half, m));
          if (fewest < 0 || map_words[map_index(m, k, half)] < fewest)
            fewest = map_words[map_index(m, k, half)];
        end
    end
    if (map_boundaries[map_phase] < boundaries)
      fail($sformatf("mapping %s: %0d superframe boundaries, %0d expected", what, map_boundaries[map_phase],
                     boundaries));
    $display("mapping %s: m mod 4 = 0 to %0d on every tributary and half, %0d words each at least, %0d boundaries",
             what, values - 1, fewest, map_boundaries[map_phase]);
    map_phase++;
  endtask

  task automatic run_mapping();
    driver_on = 1;
    bring_up(0);

    // superframes 0 to 3, each into the next
    for (int m = 0; m < 4; m++) begin
      wait_superframe(m);
      check_rotation();
    end
    wait_data_frames(1);
    end_mapping_phase("at the first start", 4, 3);

    // hold and release in superframe 3, then superframes 0 to 5, each cut
    // short by an off-schedule sync
    hold_on(0);
    check_held("held in superframe 3");
    hold_off(0);
    start_calendar();
    for (int m = 0; m < 5; m++) begin
      wait_data_frames(1);
      check_rotation();
      cut_superframe();
    end
    check_rotation();
    wait_data_frames(1);
    end_mapping_phase("after a hold and release", 4, 0);

    // to 800G in superframe 5: superframe 0 into 1, 1 cut short, 2 into 3
    hold_on(0);
    check_held("held in 1.6T");
    switch_clock(1);
    check_held("held in 800G");
    hold_off(1);
    start_calendar();
    check_rotation();
    wait_superframe(1);
    check_rotation();
    cut_superframe();
    check_rotation();
    wait_superframe(3);
    check_rotation();
    wait_data_frames(1);
    end_mapping_phase("in 800G after the rate change", 4, 2);

    // back to 1.6T in superframe 3: superframes 0 to 3, then 4 to 6 cut short
    hold_on(1);
    check_held("held in 800G");
    switch_clock(0);
    check_held("held in 1.6T");
    hold_off(0);
    start_calendar();
    for (int m = 0; m < 4; m++) begin
      wait_superframe(m);
      check_rotation();
    end
    for (int m = 4; m < 7; m++) begin
      cut_superframe();
      check_rotation();
    end
    wait_data_frames(1);
    end_mapping_phase("in 1.6T after the rate change back", 4, 3);

    // rst_dsp_n in superframe 6; the next sync starts superframe 0
    @(posedge fec_clk);
    #0.3;
    rst_dsp_n = 0;
    begin_lane_stop();
    repeat (3) @(posedge fec_clk);
    #0.1;
    no_transfer = 1;
    #(8 * lane_period_ns());
    expect_stopped();
    #20.0;
    rst_dsp_n = 1;
    end_lane_stop();
    start_calendar();
    wait_data_frames(2);
    check_rotation();
    end_mapping_phase("after rst_dsp_n", 1, 0);
    check_id("after the rate changes");
    drain_check();
  endtask

  // Watchdog
  initial begin
    #40000;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fec_phase_ps=%d", fec_phase_ps))
      fec_phase_ps = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    if (!$value$plusargs("corrupt_frame=%d", corrupt_frame))
      corrupt_frame = 0;
    a_high_ps = ($rtoi(period_ns * 1000.0 + 0.5) + 1) / 2;
    a_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - a_high_ps;
    fec_first_edge_ns = 0.5 + (fec_phase_ps % 1000) / 1000.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(random32());

    rst_fec_n = 0;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    sf_sync = 0;
    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_exp[lane] = new(lane);
      rot_written[lane] = 0;
      zero_words[lane] = 0;
    end
    clear_mapping_counts();
    make_inserted_words();
    check_golden();
    $display("run %s, seed %0d, dsp_clk_a %0d ps, fec_clk phase %0d ps",
             test_name, seed, a_high_ps + a_low_ps, fec_phase_ps);

    case (test_name)
      "workload": run_workload();
      "m800": run_m800();
      "rate_change": run_rate_change();
      "rate_round_trip": run_rate_round_trip();
      "reset_fec": run_reset_fec();
      "reset_dsp": run_reset_dsp();
      "reset_ring": run_reset_ring();
      "framing": run_framing();
      "sync": run_sync();
      "regs": run_regs();
      "stalls": run_stalls();
      "mapping": run_mapping();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_traffic();
    if (data_frames_seen == 0 && test_name != "regs")
      fail("no data frame was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
