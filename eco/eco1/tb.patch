--- a/tb/fmap_tb_pkg.sv
+++ b/tb/fmap_tb_pkg.sv
@@ -30,7 +30,7 @@
   localparam int LANE_FRAMING_ERRORS = 8'h03;
   localparam int LANE_ROWS = 8'h04;
   localparam int LANE_SCRATCH = 8'h05;
-  localparam logic [31:0] ID_VALUE = 32'h464D0100;
+  localparam logic [31:0] ID_VALUE = 32'h464D0101;
 
   typedef logic [255:0] word_t;
 
@@ -56,6 +56,15 @@
     return word;
   endfunction
 
+  // Tributary k carries pair (k - m) mod 4 in superframe m
+  function automatic int trib_pair(int k, int m);
+    return ((k - m) % 4 + 4) % 4;
+  endfunction
+
+  function automatic int pair_trib(int pair, int m);
+    return (pair + m) % 4;
+  endfunction
+
   // Diagonal read and rotation
   function automatic int read_address(int t);
     return 4 * (((t / 4) + (t % 4)) % 16) + (t % 4);
--- a/tb/fmap_top_tb.sv
+++ b/tb/fmap_top_tb.sv
@@ -177,7 +177,7 @@
 
     for (int i = 0; i < GOLDEN_LINES; i++)
       golden[i] = 'x;
-    $readmemh("tests/cases/fmap_golden.hex", golden);
+    $readmemh("build/eco1/src/tests/cases/fmap_golden.hex", golden);
     mismatches = 0;
     line = 0;
 
@@ -227,14 +227,15 @@
     for (int m = 0; m < 4; m++)
       for (int k = 0; k < TRIBS; k++)
         for (int half = 0; half < 2; half++) begin
-          expect_word = inserted_expect(2 * ((k + m) % 4) + half, 0, 0);
+          expect_word = inserted_expect(2 * trib_pair(k, m) + half, 0, 0);
           if (golden[line] !== expect_word)
             mismatches++;
           line++;
         end
 
     if (mismatches != 0)
-      fail($sformatf("bench expectations differ from tests/cases/fmap_golden.hex in %0d words", mismatches));
+      fail($sformatf("bench expectations differ from build/eco1/src/tests/cases/fmap_golden.hex in %0d words",
+                     mismatches));
     else
       $display("golden vectors match: %0d words", line);
   endfunction
@@ -502,6 +503,13 @@
                      what, node, addr, data, value, mask));
   endtask
 
+  task automatic check_id(input string what);
+    logic [31:0] data;
+    reg_read(0, HEAD_ID, data);
+    if (data !== ID_VALUE)
+      fail($sformatf("ID mismatch %s: %08h, expected %08h", what, data, ID_VALUE));
+  endtask
+
   task automatic reg_missing(input bit write, input int node, input int addr);
     logic [31:0] data;
     bit ack;
@@ -553,10 +561,48 @@
 
   function word_t lane_half(int lane, int m);
     int k;
-    k = (((lane / 2) - m) % 4 + 4) % 4;
+    k = pair_trib(lane / 2, m);
     return trib_label[k][256 * (lane % 2) +: 256];
   endfunction
 
+  // Tributary mapping seen at the pins: correct words by phase of the mapping
+  // run, m mod 4, tributary and half, and superframe boundaries by phase
+  int map_phase = 0;
+  int map_words [6 * 4 * TRIBS * 2];
+  int map_boundaries [6];
+  int map_rotations [6 * 4];
+
+  function int map_index(int m, int k, int half);
+    return ((map_phase * 4 + m % 4) * TRIBS + k) * 2 + half;
+  endfunction
+
+  function void clear_mapping_counts();
+    for (int i = 0; i < $size(map_words); i++)
+      map_words[i] = 0;
+    for (int i = 0; i < $size(map_boundaries); i++)
+      map_boundaries[i] = 0;
+    for (int i = 0; i < $size(map_rotations); i++)
+      map_rotations[i] = 0;
+  endfunction
+
+  // A word that differs from its expectation is a mapping mismatch when it is
+  // the expected word of another lane at that position. t is the data word,
+  // or -1 for an inserted word. A zero row is left to the content check.
+  function bit check_carrier(int k, int half, int lane, int t, word_t seen);
+    word_t other;
+    if (seen === '0)
+      return 0;
+    for (int carrier = 0; carrier < LANES; carrier++) begin
+      other = t < 0 ? inserted_expect(carrier, cur_frame, cur_slot) : lanes_exp[carrier].word(t);
+      if (carrier == lane || seen !== other)
+        continue;
+      fail($sformatf("mapping mismatch: trib %0d half %0d has lane %0d, not %0d, in superframe %0d frame %0d slot %0d",
+                     k, half, carrier, lane, cur_m, cur_frame, cur_slot));
+      return 1;
+    end
+    return 0;
+  endfunction
+
   // A bad expectation on purpose (+corrupt_frame=N): bit 0 of lane 0's second
   // word in the Nth data frame, to show that the comparison can fail. The
   // first word can be a zero row after a stop, so the second one is taken.
@@ -579,10 +625,12 @@
         fail($sformatf("sfm %b at slot %0d of frame %0d", trib_sfm, cur_slot, cur_frame));
       for (int k = 0; k < TRIBS; k++)
         for (int half = 0; half < 2; half++) begin
-          lane = 2 * ((k + cur_m) % 4) + half;
+          lane = 2 * trib_pair(k, cur_m) + half;
           expect_word = inserted_expect(lane, cur_frame, cur_slot);
           seen = trib_label[k][256 * half +: 256];
-          if (seen !== expect_word)
+          if (seen === expect_word)
+            map_words[map_index(cur_m, k, half)]++;
+          else if (!check_carrier(k, half, lane, -1, seen))
             fail($sformatf("trib %0d lane %0d superframe %0d frame %0d slot %0d: %s word %064h, expected %064h",
                            k, lane, cur_m, cur_frame, cur_slot,
                            (cur_frame == 0 && cur_slot > 0) ? "training" : "pilot", seen, expect_word));
@@ -613,14 +661,16 @@
       fail($sformatf("sfm %b in data slot %0d", trib_sfm, cur_slot));
     for (int k = 0; k < TRIBS; k++)
       for (int half = 0; half < 2; half++) begin
-        lane = 2 * ((k + cur_m) % 4) + half;
+        lane = 2 * trib_pair(k, cur_m) + half;
         expect_word = frame_data ? lanes_exp[lane].word(t) : '0;
         if (frame_data && data_frames_seen == corrupt_frame && lane == 0 && t == 1)
           expect_word[0] = ~expect_word[0];
         seen = trib_label[k][256 * half +: 256];
         if (frame_data && seen === '0)
           zero_words[lane]++;
-        if (seen !== expect_word)
+        if (seen === expect_word && frame_data)
+          map_words[map_index(cur_m, k, half)]++;
+        else if (seen !== expect_word && !(frame_data && check_carrier(k, half, lane, t, seen)))
           fail($sformatf("trib %0d lane %0d superframe %0d frame %0d slot %0d (word %0d): %064h, expected %064h",
                          k, lane, cur_m, cur_frame, cur_slot, t, seen, expect_word));
       end
@@ -702,6 +752,7 @@
           sync_expected = 0;
         end
         superframes_seen++;
+        map_boundaries[map_phase]++;
       end else if (restart_due) begin
         if (prev_slot < INSERTED)
           for (int lane = 0; lane < LANES; lane++)
@@ -955,7 +1006,7 @@
     monitor_on = 1;
     last_outputs = outputs_now();
     must_be_low = 1;
-    reg_expect(0, HEAD_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    check_id("after reset");
     wait_rate_status(1, 0);
     for (int lane = 0; lane < LANES; lane++)
       rot_write(lane, (37 * lane + 11) & 8'hFF);
@@ -1489,8 +1540,10 @@
     #9.1;
     rst_ring_n = 1;
     ring_check(request, data, ack);
-    if (ack !== 1'b1 || data !== ID_VALUE)
-      fail($sformatf("first access after reset: ack %0d, ID %08h", ack, data));
+    if (ack !== 1'b1)
+      fail("first access after reset not acknowledged");
+    else if (data !== ID_VALUE)
+      fail($sformatf("ID mismatch in the first access after reset: %08h, expected %08h", data, ID_VALUE));
     wait_rate_status(1, 0);
     reg_expect(0, HEAD_RATE_CTRL, 32'hFFFF_FFFF, 32'h1, "RATE_CTRL reset");
     reg_expect(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF, 32'h1, "RATE_STATUS reset");
@@ -1510,7 +1563,7 @@
 
     // read-only registers take writes without effect
     reg_write(0, HEAD_ID, 32'h0);
-    reg_expect(0, HEAD_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
+    check_id("after a write");
     reg_write(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF);
     reg_expect(0, HEAD_RATE_STATUS, 32'hFFFF_FFFF, 32'h1, "RATE_STATUS after a write");
     reg_write(0, HEAD_CAL_STATUS, 32'hFFFF_FFFF);
@@ -1667,6 +1720,155 @@
     drain_check();
   endtask
 
+  // Tributary mapping
+  // Every tributary and half is checked against its lane pair for all four
+  // values of m mod 4 in each phase of the run: the first start, the restart
+  // after a hold, 800G after the rate change and 1.6T after the change back,
+  // and for m = 0 after rst_dsp_n. Each phase ends in a superframe with m mod 4
+  // other than 0, so that a superframe count that does not restart at 0 shows
+  // at the pins. The rate change takes the steps of the rate round trip, with
+  // its checks while held.
+  task automatic wait_superframe(input int m);
+    int guard;
+    guard = 0;
+    while (!(running && cur_m == m) && guard < 2 * FRAMES * SLOTS) begin
+      @(word_sampled);
+      guard++;
+    end
+    if (!(running && cur_m == m))
+      fail($sformatf("superframe %0d did not start", m));
+  endtask
+
+  // CAL_STATUS in a data frame, away from a superframe boundary
+  task automatic check_rotation();
+    logic [31:0] data;
+    int m_before;
+    wait_position(1, 20);
+    m_before = cur_m;
+    reg_read(0, HEAD_CAL_STATUS, data);
+    if (data[0] !== 1'b1 || (data[2:1] !== 2'(m_before) && data[2:1] !== 2'(cur_m)))
+      fail($sformatf("CAL_STATUS reads %08h in superframe %0d", data, cur_m));
+    else if (m_before == cur_m)
+      map_rotations[map_phase * 4 + cur_m % 4]++;
+  endtask
+
+  // An off-schedule sync in a data frame starts the next superframe.
+  task automatic cut_superframe();
+    int m;
+    m = cur_m;
+    wait_position(1, 40 - sync_latency);
+    sync_now();
+    wait_data_frames(1, 3);
+    if (cur_m != m + 1)
+      fail($sformatf("superframe %0d after an off-schedule sync in superframe %0d", cur_m, m));
+  endtask
+
+  task automatic end_mapping_phase(input string what, input int values, input int boundaries);
+    int fewest;
+    fewest = -1;
+    for (int m = 0; m < values; m++) begin
+      if (map_rotations[map_phase * 4 + m] == 0)
+        fail($sformatf("mapping %s: CAL_STATUS not read with m mod 4 = %0d", what, m));
+      for (int k = 0; k < TRIBS; k++)
+        for (int half = 0; half < 2; half++) begin
+          if (map_words[map_index(m, k, half)] < SLOTS)
+            fail($sformatf("mapping %s: %0d words checked on trib %0d half %0d with m mod 4 = %0d",
+                           what, map_words[map_index(m, k, half)], k, half, m));
+          if (fewest < 0 || map_words[map_index(m, k, half)] < fewest)
+            fewest = map_words[map_index(m, k, half)];
+        end
+    end
+    if (map_boundaries[map_phase] < boundaries)
+      fail($sformatf("mapping %s: %0d superframe boundaries, %0d expected", what, map_boundaries[map_phase],
+                     boundaries));
+    $display("mapping %s: m mod 4 = 0 to %0d on every tributary and half, %0d words each at least, %0d boundaries",
+             what, values - 1, fewest, map_boundaries[map_phase]);
+    map_phase++;
+  endtask
+
+  task automatic run_mapping();
+    driver_on = 1;
+    bring_up(0);
+
+    // superframes 0 to 3, each into the next
+    for (int m = 0; m < 4; m++) begin
+      wait_superframe(m);
+      check_rotation();
+    end
+    wait_data_frames(1);
+    end_mapping_phase("at the first start", 4, 3);
+
+    // hold and release in superframe 3, then superframes 0 to 5, each cut
+    // short by an off-schedule sync
+    hold_on(0);
+    check_held("held in superframe 3");
+    hold_off(0);
+    start_calendar();
+    for (int m = 0; m < 5; m++) begin
+      wait_data_frames(1);
+      check_rotation();
+      cut_superframe();
+    end
+    check_rotation();
+    wait_data_frames(1);
+    end_mapping_phase("after a hold and release", 4, 0);
+
+    // to 800G in superframe 5: superframe 0 into 1, 1 cut short, 2 into 3
+    hold_on(0);
+    check_held("held in 1.6T");
+    switch_clock(1);
+    check_held("held in 800G");
+    hold_off(1);
+    start_calendar();
+    check_rotation();
+    wait_superframe(1);
+    check_rotation();
+    cut_superframe();
+    check_rotation();
+    wait_superframe(3);
+    check_rotation();
+    wait_data_frames(1);
+    end_mapping_phase("in 800G after the rate change", 4, 2);
+
+    // back to 1.6T in superframe 3: superframes 0 to 3, then 4 to 6 cut short
+    hold_on(1);
+    check_held("held in 800G");
+    switch_clock(0);
+    check_held("held in 1.6T");
+    hold_off(0);
+    start_calendar();
+    for (int m = 0; m < 4; m++) begin
+      wait_superframe(m);
+      check_rotation();
+    end
+    for (int m = 4; m < 7; m++) begin
+      cut_superframe();
+      check_rotation();
+    end
+    wait_data_frames(1);
+    end_mapping_phase("in 1.6T after the rate change back", 4, 3);
+
+    // rst_dsp_n in superframe 6; the next sync starts superframe 0
+    @(posedge fec_clk);
+    #0.3;
+    rst_dsp_n = 0;
+    begin_lane_stop();
+    repeat (3) @(posedge fec_clk);
+    #0.1;
+    no_transfer = 1;
+    #(8 * lane_period_ns());
+    expect_stopped();
+    #20.0;
+    rst_dsp_n = 1;
+    end_lane_stop();
+    start_calendar();
+    wait_data_frames(2);
+    check_rotation();
+    end_mapping_phase("after rst_dsp_n", 1, 0);
+    check_id("after the rate changes");
+    drain_check();
+  endtask
+
   // Watchdog
   initial begin
     #40000;
@@ -1706,6 +1908,7 @@
       rot_written[lane] = 0;
       zero_words[lane] = 0;
     end
+    clear_mapping_counts();
     make_inserted_words();
     check_golden();
     $display("run %s, seed %0d, dsp_clk_a %0d ps, fec_clk phase %0d ps",
@@ -1723,6 +1926,7 @@
       "sync": run_sync();
       "regs": run_regs();
       "stalls": run_stalls();
+      "mapping": run_mapping();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
