# ---------------------------------------------------------------------------
# 01_bypass_run.patch : bank bypass checked in the sector_idle run
# ---------------------------------------------------------------------------
# Reason: the bank test bypass of release 1.2 must be seen at the ports. The
# sector_idle run keeps its checks and then runs sectors with test_mode at 1
# and scan_en at 0. Sets read while the west port is idle, one in each bank,
# must give exactly the LLRs of zero pairs, whatever the banks hold, and a set
# read while the next sector is written must differ from them. The reference
# is a zero sector in functional mode. Both resets follow, and a case sector
# must match again.

--- a/tb/bench_east.sv
+++ b/tb/bench_east.sv
@@ -23,6 +23,8 @@
   localparam int DATA_PRINT_LIMIT = 5;
 
   llr_beat_t   expected_queue[$];
+  llr_beat_t   recorded_queue[$];
+  logic        recording;
   int          ready_percent;
   int          low_cycles_left;
   int          beats_moved;
@@ -68,6 +70,7 @@
     d4_previous = 1'b0;
     reset_seen = 1'b0;
     power_up_moves = 0;
+    recording = 1'b0;
     llr_ready = 1'b1;
   end
 
@@ -139,6 +142,10 @@
     if (d4_edge) begin
       if (llr_valid === 1'b1 && llr_ready === 1'b1 && !reset_seen) begin
         power_up_moves = power_up_moves + 1;
+      end else if (llr_valid === 1'b1 && llr_ready === 1'b1 && recording) begin
+        // beats kept for the run to compare, with no expected data
+        beats_moved = beats_moved + 1;
+        recorded_queue.push_back(seen);
       end else if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
         beats_moved = beats_moved + 1;
         if (first_move_edge < 0) begin
--- a/tb/bench_phase.sv
+++ b/tb/bench_phase.sv
@@ -7,6 +7,7 @@
   input  logic       phase_west,
   input  logic       phase_east,
   input  logic       channel_window,
+  input  logic       test_mode,
   output logic       d2_edge,
   output logic       d4_edge,
   output logic [1:0] position,
@@ -30,23 +31,26 @@
 
   // Position counts clk_ch edges since the last common rising edge of clk_d2
   // and clk_d4, so the edge ahead is a clk_d4 edge at 3 and a clk_d2 edge at
-  // 1 or 3. Other bench modules read these flags at clk_ch edges.
-  assign d4_edge = (position == 2'd3);
-  assign d2_edge = position[0];
+  // 1 or 3. Other bench modules read these flags at clk_ch edges. With
+  // test_mode at 1 the divided clocks are clk_ch, so every edge is one of theirs.
+  assign d4_edge = (position == 2'd3) | test_mode;
+  assign d2_edge = position[0] | test_mode;
 
   // reference and pulse checks
+  // The dividers run on through the test modes, so the count goes on alone.
   always @(posedge clk_ch) begin
     edge_count <= edge_count + 1;
 
-    if (phase_west === 1'b1) begin
+    if (phase_west === 1'b1 && !test_mode) begin
       position <= 2'd0;
     end else begin
       position <= position + 2'd1;
     end
 
     // The divider phase may change while a channel reset runs, so the pulse
-    // spacing is checked only outside it.
-    if (!channel_window) begin
+    // spacing is checked only outside it. In the test modes the phase outputs
+    // show scan data.
+    if (!channel_window && !test_mode) begin
       checks <= checks + 1;
       if (phase_east !== phase_west) begin
         errors <= errors + 1;
--- a/tb/ceanothus_det_tb.sv
+++ b/tb/ceanothus_det_tb.sv
@@ -15,6 +15,8 @@
   localparam real   CLK_WR_PERIOD_NS = 1.666;
   localparam real   PCLK_PERIOD_NS   = 10.0;
   localparam real   THROUGHPUT_BAR   = 14.23;
+  localparam int    BYPASS_BEATS     = 48;
+  localparam int    BYPASS_POSITION  = 1;
   localparam string CASE_FOLDER      = "tests/cases/";
 
   // ports
@@ -100,6 +102,7 @@
     .phase_west     (phase_west),
     .phase_east     (phase_east),
     .channel_window (channel_window),
+    .test_mode      (test_mode),
     .d2_edge        (d2_edge),
     .d4_edge        (d4_edge),
     .position       (position),
@@ -631,6 +634,155 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test mode
+  // ---------------------------------------------------------------------------
+
+  task automatic wait_position(logic [1:0] wanted);
+    do begin
+      @(negedge clk_ch);
+    end while (position != wanted);
+  endtask
+
+  // test_mode changes only while clk_ch, clk_wr and pclk are low, and here in
+  // the clk_ch cycle before a common edge, where both divided clocks are low.
+  task automatic set_test_mode(logic value);
+    do begin
+      wait_position(2'd3);
+    end while (clk_wr !== 1'b0 || pclk !== 1'b0);
+    test_mode = value;
+    $display("BENCH NOTE %0t: test_mode %b", $time, value);
+  endtask
+
+  // One sector of random or zero pairs at the west port, queued at a clk_ch
+  // edge with a given position, so that its sets start in a fixed phase.
+  task automatic queue_sector(int beats, logic [31:0] random_state, logic zero_pairs, logic [1:0] start_position);
+    logic [319:0] data;
+
+    do begin
+      @(posedge clk_ch);
+    end while (position != start_position);
+    for (int beat = 0; beat < beats; beat++) begin
+      for (int word = 0; word < 10; word++) begin
+        random_state = next_random(random_state);
+        data[32*word +: 32] = zero_pairs ? 32'h0 : random_state;
+      end
+      u_west.push('{end_flag: beat == beats - 1, start_flag: beat == 0, data: data});
+    end
+  endtask
+
+  // waits for the recorded LLR beats to reach a count, then for a quiet spell
+  // in which no further beat may move, unless more may follow
+  task automatic record_beats(int count, int limit_cycles, string what, logic more_allowed = 1'b0);
+    int cycles;
+
+    cycles = 0;
+    while (u_east.recorded_queue.size() < count && cycles < limit_cycles) begin
+      @(posedge clk_ch);
+      cycles = cycles + 1;
+    end
+    repeat (200) @(posedge clk_ch);
+    if (u_west.pending() != 0 || u_east.recorded_queue.size() < count
+        || (u_east.recorded_queue.size() > count && !more_allowed)) begin
+      report($sformatf("%s: %0d LLR beats moved where %0d were expected, %0d ingest beats left", what,
+                       u_east.recorded_queue.size(), count, u_west.pending()));
+    end
+  endtask
+
+  // Bank bypass
+  // With test_mode at 1 each bank's read data are its write data pins, which
+  // carry a word only while ingest writes one. A set read while the west port
+  // is idle therefore reaches every engine as zero pairs, whatever the banks
+  // hold, and a set read while the next sector is written takes its words.
+  // The divided clocks are clk_ch then, so an engine issues one pair of each
+  // two-pair beat, and the east port moves each LLR beat at four clk_ch edges.
+  // The reference is a zero sector of half the length in functional mode.
+  // A sector queued from idle at BYPASS_POSITION reaches each engine in the
+  // phase that issues the older pair of its start beat. Queued one clk_ch
+  // cycle off, the engine misses the part start and carries its trellis on,
+  // so the last sector of a back-to-back pair is not compared.
+  task automatic check_bank_bypass(logic [31:0] random_state);
+    llr_beat_t reference[$];
+    llr_beat_t expected;
+    llr_beat_t seen;
+    int framing_errors;
+    int mismatches;
+    int differences;
+    int nonzero_beats;
+
+    // reference sector
+    write_defaults();
+    write_register(ADDRESS_WARMUP, 32'h0);
+    wait_config_transferred();
+    u_east.recorded_queue.delete();
+    u_east.recording = 1'b1;
+    queue_sector(BYPASS_BEATS / 2, random_state, 1'b1, 2'(BYPASS_POSITION));
+    record_beats(BYPASS_BEATS / 4, 5000, "zero sector in functional mode");
+    reference = u_east.recorded_queue;
+    nonzero_beats = 0;
+    foreach (reference[beat]) begin
+      if (reference[beat].data != '0) begin
+        nonzero_beats = nonzero_beats + 1;
+      end
+    end
+    require(reference.size() == BYPASS_BEATS / 4 && reference[0].start_flag && reference[$].end_flag
+            && nonzero_beats > 0, $sformatf("zero sector of %0d pairs per engine gave %0d LLR beats, %0d not zero",
+                                            BYPASS_BEATS, reference.size(), nonzero_beats));
+
+    // one sector in each bank, read while the west port is idle
+    set_test_mode(1'b1);
+    u_east.recorded_queue.delete();
+    for (int sector = 1; sector <= 2; sector++) begin
+      random_state = next_random(random_state);
+      queue_sector(BYPASS_BEATS, random_state, 1'b0, 2'(BYPASS_POSITION));
+      record_beats(sector * BYPASS_BEATS, 5000, $sformatf("sector %0d in test mode", sector));
+    end
+
+    // then two back to back, the first read while the second is written
+    for (int sector = 3; sector <= 4; sector++) begin
+      random_state = next_random(random_state);
+      queue_sector(BYPASS_BEATS, random_state, 1'b0, 2'(BYPASS_POSITION));
+    end
+    record_beats(3 * BYPASS_BEATS, 10000, "sectors 3 and 4 in test mode", 1'b1);
+
+    framing_errors = 0;
+    mismatches = 0;
+    differences = 0;
+    for (int beat = 0; beat < u_east.recorded_queue.size() && beat < 3 * BYPASS_BEATS; beat++) begin
+      seen = u_east.recorded_queue[beat];
+      expected = reference[(beat % BYPASS_BEATS) / 4];
+      if (seen.start_flag !== expected.start_flag || seen.end_flag !== expected.end_flag) begin
+        framing_errors = framing_errors + 1;
+      end else if (beat >= 2 * BYPASS_BEATS) begin
+        differences = differences + int'(seen.data !== expected.data);
+      end else if (seen.data !== expected.data) begin
+        mismatches = mismatches + 1;
+        if (mismatches <= 3) begin
+          report($sformatf("test mode LLR beat %0d differs from zero pairs:%s", beat,
+                           u_east.lane_list(seen, expected)));
+        end
+      end
+    end
+    require(framing_errors == 0, "test mode sectors framed as the reference, each beat four times");
+    require(mismatches == 0, "sectors read while the west port was idle, one from each bank, gave the LLRs of zero pairs");
+    require(differences > 0, $sformatf("sector read while the next was written differed from zero pairs in %0d beats",
+                                       differences));
+
+    // a test ends with both resets
+    set_test_mode(1'b0);
+    u_east.recording = 1'b0;
+    fork
+      channel_reset(4);
+      apb_reset(4);
+    join
+    wait_channel_ready(4000);
+    control_shadow = RESET_CONTROL;
+    set_length_shadow = RESET_SET_LENGTH;
+    wait_config_transferred();
+    probe("short", 0, "first sector after test mode");
+    check_idle_status(1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
 
@@ -973,7 +1125,7 @@
   endtask
 
   // a sector end followed by idle: every LLR and llr_end must arrive
-  task automatic run_sector_idle();
+  task automatic run_sector_idle(logic [31:0] random_state);
     int ended_before;
 
     configure("short");
@@ -991,6 +1143,9 @@
     repeat (2000) @(posedge clk_ch);
     require(u_east.sectors_ended == ended_before + 1, "sector end then idle with disabled engines");
     check_idle_status(1'b0);
+
+    // banks bypassed in test mode, with sets read while the west port is idle
+    check_bank_bypass(random_state);
   endtask
 
   // disabled lanes carry zeros; engines restart when enabled again
@@ -1225,7 +1380,7 @@
       "phase":          run_phase();
       "backpressure":   run_backpressure();
       "sets_lengths":   run_sets_lengths();
-      "sector_idle":    run_sector_idle();
+      "sector_idle":    run_sector_idle(random_state);
       "disable_enable": run_disable_enable();
       "config_change":  run_config_change();
       "apb":            run_apb();
