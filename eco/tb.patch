diff -ruN a/tb/sittella_rsd_tb.sv b/tb/sittella_rsd_tb.sv
--- a/tb/sittella_rsd_tb.sv
+++ b/tb/sittella_rsd_tb.sv
@@ -15,13 +15,14 @@
   localparam logic [7:0] FRAME_COUNT = 8'h30;
   localparam logic [7:0] CAND_LAST   = 8'h34;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5253_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5253_0101;
   localparam logic [31:0] EMPTY_RECORD = 32'h0003_0000;
   localparam logic [31:0] CORE_READY   = 32'h0000_0100;
 
   // STATUS FLAGS
   localparam logic [4:0] FRAME_DONE    = 5'h01;
   localparam logic [4:0] START_MISSING = 5'h04;
+  localparam logic [4:0] CAND_OVERFLOW = 5'h10;
   localparam logic [4:0] ALL_EVENTS    = 5'h1F;
 
   // Settings in register order: FRAME, GATE, CLAMP, SCORE.
@@ -323,7 +324,8 @@
   endtask
 
   // RECORD SINK
-  typedef enum int {READY_ALWAYS, READY_HALF, READY_THIRD, READY_RANDOM, READY_MANUAL} ready_policy_t;
+  typedef enum int {READY_ALWAYS, READY_HALF, READY_THIRD, READY_RANDOM, READY_MANUAL,
+                    READY_HOLD_LAST} ready_policy_t;
 
   logic [32:0]   expected [MAX_RECORDS];   // {tlast, tdata}
   logic [32:0]   captured [MAX_RECORDS];
@@ -337,6 +339,8 @@
   bit            record_held = 1'b0;
   logic [32:0]   held_record;
   longint        last_record_edge = 0;
+  int            frames_finished = 0;      // last records accepted since the count was cleared
+  longint        finish_edge [MAX_FRAMES];
 
   function automatic string record_fields(input logic [32:0] record);
     return $sformatf("%09h (row %0d, column %0d, radius %0d, low %04h, tlast %0d)", record,
@@ -361,17 +365,23 @@
       end
 
       case (ready_policy)
-        READY_ALWAYS: ready = 1'b1;
-        READY_HALF:   ready = core_edges[0];
-        READY_THIRD:  ready = core_edges % 3 == 0;
-        READY_RANDOM: ready = random_below(100) < ready_percent;
-        default:      ready = manual_ready;
+        READY_ALWAYS:    ready = 1'b1;
+        READY_HALF:      ready = core_edges[0];
+        READY_THIRD:     ready = core_edges % 3 == 0;
+        READY_RANDOM:    ready = random_below(100) < ready_percent;
+        READY_HOLD_LAST: ready = manual_ready || m_axis_cand_tvalid !== 1'b1 || m_axis_cand_tlast !== 1'b1;
+        default:         ready = manual_ready;
       endcase
       m_axis_cand_tready = ready;
 
       record_held = 1'b0;
       if (m_axis_cand_tvalid && ready) begin
         last_record_edge = core_edges + 1;
+        if (record[32]) begin
+          if (frames_finished < MAX_FRAMES)
+            finish_edge[frames_finished] = core_edges + 1;
+          frames_finished++;
+        end
         if (capture_mode) begin
           if (captured_count >= MAX_RECORDS)
             fail("too many records captured");
@@ -435,6 +445,16 @@
     end
   endtask
 
+  // The last record of a frame on offer, which READY_HOLD_LAST keeps waiting.
+  task automatic wait_last_offered(input int timeout_cycles = 100_000);
+    longint deadline = core_edges + timeout_cycles;
+    while (!(m_axis_cand_tvalid === 1'b1 && m_axis_cand_tlast === 1'b1)) begin
+      if (core_edges > deadline)
+        fail($sformatf("no last record offered within %0d cycles", timeout_cycles));
+      core_tick();
+    end
+  endtask
+
   task automatic wait_captured_frame(input int timeout_cycles = 100_000);
     longint deadline = core_edges + timeout_cycles;
     while (captured_count == 0 || captured[captured_count - 1][32] !== 1'b1) begin
@@ -661,14 +681,21 @@
   endfunction
 
   // CASES FROM THE MODEL
-  string       case_root = "tests/cases";
+  // The patched copy of the sources has its own cases, which the model of the copy writes.
+  string       case_root = "build/eco/src/tests/cases";
   string       case_name;
   logic [31:0] case_settings [4 * MAX_FRAMES];
   int          case_frames;
+  int          case_beats;
   logic [4:0]  case_status;
   int          case_cand_last;
+  int          case_cand_dropped;
   int          case_pixels;
   int          case_passing;
+  int          frame_cand_last [MAX_FRAMES];   // CAND_LAST fields after each frame of the case
+  int          frame_dropped [MAX_FRAMES];
+  int          frame_first_beat [MAX_FRAMES];
+  int          frame_record_end [MAX_FRAMES];  // records up to and including the frame's last
 
   function automatic int number_before(input string line, input string word);
     int stop;
@@ -695,6 +722,8 @@
     string folder = {case_root, "/", name, "/"};
     int meta;
     string line;
+    int starts;
+    int ends;
 
     case_name = name;
     source_stop();
@@ -724,26 +753,58 @@
     if (beat_count == 0 || expected_count == 0 || case_frames == 0 || status_word[0] == '1)
       fail($sformatf("case %s: missing or empty files in %s", name, folder));
 
+    case_beats = beat_count;
+    starts = 0;
+    for (int n = 0; n < beat_count && starts < MAX_FRAMES; n++)
+      if (beats[n][25])
+        frame_first_beat[starts++] = n;
+    ends = 0;
+    for (int n = 0; n < expected_count && ends < MAX_FRAMES; n++)
+      if (expected[n][32])
+        frame_record_end[ends++] = n + 1;
+
     case_cand_last = -1;
+    case_cand_dropped = -1;
     case_pixels = 0;
     case_passing = 0;
+    foreach (frame_cand_last[n]) frame_cand_last[n] = -1;
     meta = $fopen({folder, "meta.txt"}, "r");
     if (meta == 0)
       fail($sformatf("case %s: no meta.txt", name));
     while ($fgets(line, meta) > 0) begin
       int value;
+      int frame;
+      int dropped;
       if ($sscanf(line, "cand_last %d", value) == 1)
         case_cand_last = value;
+      if ($sscanf(line, "cand_dropped %d", value) == 1)
+        case_cand_dropped = value;
+      if ($sscanf(line, "after frame %d: cand_last %d, cand_dropped %d", frame, value, dropped) == 3
+          && frame >= 0 && frame < MAX_FRAMES) begin
+        frame_cand_last[frame] = value;
+        frame_dropped[frame] = dropped;
+      end
       if (line.len() > 6 && line.substr(0, 5) == "frame ") begin
         case_pixels += number_before(line, "pixels,");
         case_passing += number_before(line, "passing,");
       end
     end
     $fclose(meta);
-    if (case_cand_last < 0)
-      fail($sformatf("case %s: meta.txt gives no cand_last", name));
+    if (case_cand_last < 0 || case_cand_dropped < 0)
+      fail($sformatf("case %s: meta.txt gives no cand_last or cand_dropped", name));
+    for (int frame = 0; frame < case_frames; frame++)
+      if (frame_cand_last[frame] < 0)
+        fail($sformatf("case %s: meta.txt gives no CAND_LAST after frame %0d", name, frame));
   endtask
 
+  function automatic logic [31:0] cand_last_word(input int records, input int dropped);
+    return {16'h0000, 8'(dropped), 2'b00, 6'(records)};
+  endfunction
+
+  function automatic logic [31:0] frame_word(input int frame);
+    return cand_last_word(frame_cand_last[frame], frame_dropped[frame]);
+  endfunction
+
   function automatic settings_t case_frame_settings(input int frame);
     settings_t settings;
     for (int n = 0; n < 4; n++)
@@ -752,8 +813,8 @@
   endfunction
 
   // Each frame's settings are committed after the previous frame's first pixel and before its own.
-  task automatic feed_settings();
-    for (int frame = 1; frame < case_frames; frame++) begin
+  task automatic feed_settings(input int frames);
+    for (int frame = 1; frame < frames; frame++) begin
       while (starts_accepted < frame)
         cfg_tick();
       commit(case_frame_settings(frame));
@@ -761,46 +822,144 @@
     end
   endtask
 
-  // Streams the loaded case and compares every record; the sink policy is set by the caller.
-  task automatic run_case(input int timeout_cycles = 1_000_000);
-    logic [4:0] flags;
-    int frames_before;
-    int frames_after;
-    int finished_frames = 0;
-    logic [31:0] data;
-
+  // Commits the first frame's settings and starts the source on the case's first frames.
+  task automatic stream_frames(input int frames);
     clear_status();
-    read_frame_count(frames_before);
     commit(case_frame_settings(0));
     commits_done = 1;
     source_gated = 1'b1;
     capture_mode = 1'b0;
     record_index = 0;
+    frames_finished = 0;
     fork
-      feed_settings();
+      feed_settings(frames);
     join_none
+    beat_count = frames < case_frames ? frame_first_beat[frames] : case_beats;
     source_start();
+  endtask
+
+  // CAND_LAST AFTER EVERY FRAME
+  // The reader runs beside a case, reading at once after each finished frame and every READ_GAP
+  // cycles between. A read accepted at edge R must return the fields of the last frame finished
+  // before R, or the value from before the case.
+  localparam int READ_GAP    = 24;
+  localparam int READ_WINDOW = 16;   // edges after which a finished frame must have been read
+
+  bit          reader_on = 1'b0;
+  bit          reader_busy = 1'b0;
+  logic [31:0] cand_last_before;
+  bit          cand_last_before_known = 1'b0;   // set by a test that knows the value before the case
+  bit          frame_read [MAX_FRAMES];
+
+  task automatic cand_last_reader();
+    int covered = 0;
+    int idle = 0;
+
+    reader_busy = 1'b1;
+    foreach (frame_read[n]) frame_read[n] = 1'b0;
+    while (reader_on) begin
+      logic [31:0] data;
+      logic [31:0] value;
+      int done = 0;
+
+      if (frames_finished <= covered && idle < READ_GAP) begin
+        core_tick();
+        idle++;
+        continue;
+      end
+      axil_read(CAND_LAST, data);
+      idle = 0;
+      while (done < frames_finished && done < MAX_FRAMES && finish_edge[done] < read_edge)
+        done++;
+      value = done == 0 ? cand_last_before : frame_word(done - 1);
+      if (data !== value)
+        fail($sformatf("case %s: CAND_LAST read at edge %0d after %0d frames returned %08h, expected %08h",
+                       case_name, read_edge, done, data, value));
+      if (done > 0)
+        frame_read[done - 1] = 1'b1;
+      covered = done;
+    end
+    reader_busy = 1'b0;
+  endtask
+
+  task automatic reader_stop(output int frames_read);
+    reader_on = 1'b0;
+    while (reader_busy)
+      core_tick();
+    frames_read = 0;
+    for (int frame = 0; frame < frames_finished && frame < MAX_FRAMES; frame++) begin
+      longint window = frame + 1 < frames_finished ? finish_edge[frame + 1] - finish_edge[frame] : FAR;
+      if (frame_read[frame])
+        frames_read++;
+      else if (window > READ_WINDOW)
+        fail($sformatf("case %s: no read of CAND_LAST in the %0d edges after frame %0d finished at edge %0d",
+                       case_name, window, frame, finish_edge[frame]));
+    end
+  endtask
+
+  // Streams the loaded case, or its first frames, and compares every record; the sink policy is
+  // set by the caller. STATUS is compared only after the whole case.
+  task automatic run_case(input int timeout_cycles = 1_000_000, input int frames = 0);
+    logic [4:0] flags;
+    int frames_before;
+    int frames_after;
+    int finished_frames = 0;
+    int frames_read;
+    int full_count = expected_count;
+    logic [31:0] data;
+
+    if (frames <= 0 || frames > case_frames)
+      frames = case_frames;
+    expected_count = frame_record_end[frames - 1];
+    read_frame_count(frames_before);
+    axil_read(CAND_LAST, data);
+    if (cand_last_before_known && data !== cand_last_before)
+      fail($sformatf("case %s: CAND_LAST %08h before the case, expected %08h", case_name, data,
+                     cand_last_before));
+    cand_last_before = data;
+    cand_last_before_known = 1'b0;
+    stream_frames(frames);
+    reader_on = 1'b1;
+    fork
+      cand_last_reader();
+    join_none
 
     wait_beats(beat_count, timeout_cycles);
     wait_records(timeout_cycles);
     source_on = 1'b0;
     source_gated = 1'b0;
     wait_quiet();
+    reader_stop(frames_read);
 
     for (int n = 0; n < expected_count; n++)
       finished_frames += expected[n][32];
-    read_status(flags);
-    if (flags !== case_status)
-      fail($sformatf("case %s: STATUS flags %02h, expected %02h", case_name, flags, case_status));
-    if (irq !== (flags != 0))
-      fail($sformatf("case %s: irq is %b with STATUS flags %02h enabled", case_name, irq, flags));
+    if (frames == case_frames) begin
+      read_status(flags);
+      if (flags !== case_status)
+        fail($sformatf("case %s: STATUS flags %02h, expected %02h", case_name, flags, case_status));
+      if (irq !== (flags != 0))
+        fail($sformatf("case %s: irq is %b with STATUS flags %02h enabled", case_name, irq, flags));
+
+      // No event may be delivered twice.
+      clear_status();
+      wait_quiet(40);
+      read_status(flags);
+      if (flags !== 5'h00)
+        fail($sformatf("case %s: STATUS flags %02h set again after they were cleared", case_name, flags));
+    end
     read_frame_count(frames_after);
     if (frames_after - frames_before != finished_frames)
       fail($sformatf("case %s: FRAME_COUNT went from %0d to %0d, expected %0d frames", case_name,
                      frames_before, frames_after, finished_frames));
-    reg_expect(CAND_LAST, case_cand_last, {"CAND_LAST after ", case_name});
-    $display("case %s: %0d beats, %0d records, %0d frames matched", case_name, beat_count,
-             expected_count, finished_frames);
+    if (frames == case_frames)
+      reg_expect(CAND_LAST, cand_last_word(case_cand_last, case_cand_dropped),
+                 {"CAND_LAST after ", case_name});
+    else
+      reg_expect(CAND_LAST, frame_word(frames - 1), {"CAND_LAST after the first frames of ", case_name});
+    $display("case %s: %0d beats, %0d records, %0d frames matched, CAND_LAST read after %0d of them",
+             case_name, beat_count, expected_count, finished_frames, frames_read);
+    beat_count = case_beats;
+    expected_count = full_count;
   endtask
 
   // START
@@ -827,8 +986,8 @@
       "row_close":    test_case_run("row_close", READY_ALWAYS);
       "backpressure": test_case_run("backpressure", READY_HALF);
       "frame_errors": test_case_run("frame_errors", READY_ALWAYS);
-      "overflow":     test_case_run("overflow", READY_ALWAYS);
-      "settings":     test_case_run("settings", READY_ALWAYS);
+      "overflow":     test_overflow();
+      "settings":     test_settings();
       "order":        test_case_run("settings", READY_THIRD);
       "stalls":       test_stalls();
       "resets":       test_resets();
@@ -845,6 +1004,19 @@
     run_case();
   endtask
 
+  // Exactly 32 and 33 survivors, DROPPED saturated beside a dump frame and exactly 287 survivors,
+  // after the overflow case. The dropped case's records are taken one in two cycles.
+  task automatic test_overflow();
+    test_case_run("overflow", READY_ALWAYS);
+    test_case_run("list_full", READY_ALWAYS);
+    test_case_run("dropped", READY_HALF);
+  endtask
+
+  task automatic test_settings();
+    test_case_run("settings", READY_ALWAYS);
+    test_case_run("threshold", READY_ALWAYS);
+  endtask
+
   task automatic test_workload();
     real pixels_per_cycle;
 
diff -ruN a/tb/sittella_rsd_tb_axil.svh b/tb/sittella_rsd_tb_axil.svh
--- a/tb/sittella_rsd_tb_axil.svh
+++ b/tb/sittella_rsd_tb_axil.svh
@@ -8,6 +8,7 @@
     axil_clear_against_event();
     axil_commit_at_first_pixel();
     axil_staging_during_frame();
+    axil_cand_last_at_update();
   endtask
 
   // A beat without TUSER while the input waits for a start, taken at the given edge.
@@ -87,7 +88,23 @@
                    $sformatf("staging register after a write of byte %0d", lane));
       end
     end
+
+    // Each byte enable alone, the data's other bytes the complement of what the register holds
+    for (int n = 0; n < 5; n++) begin
+      logic [7:0] address = n < 4 ? FRAME + 8'(4 * n) : IRQ_ENABLE;
+      logic [31:0] mask = n < 4 ? WRITABLE_BITS[n] : 32'(ALL_EVENTS);
+      for (int lane = 0; lane < 4; lane++) begin
+        logic [31:0] lane_bits = 32'hFF << 8 * lane;
+        axil_write(address, 32'hFFFF_FFFF);
+        axil_write(address, 32'h0, 4'(1 << lane));
+        reg_expect(address, mask & ~lane_bits, $sformatf("zeros written to byte %0d alone", lane));
+        axil_write(address, 32'h0);
+        axil_write(address, 32'hFFFF_FFFF, 4'(1 << lane));
+        reg_expect(address, mask & lane_bits, $sformatf("ones written to byte %0d alone", lane));
+      end
+    end
     write_settings(RESET_SETTINGS);
+    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
     axil_write(FRAME, 32'h0000_0105);
     axil_write(CTRL, 32'hFFFF_FFFF, 4'b1110);
     reg_expect(FRAME_ACT, RESET_SETTINGS[0], "COMMIT without byte 0");
@@ -321,3 +338,79 @@
     commit(RESET_SETTINGS);
     $display("axil: staging writes and COMMIT during a frame passed");
   endtask
+
+  // CAND_LAST AGAINST ITS UPDATE
+  // The sink holds each frame's last record and takes it at a planned edge E, while a read of
+  // CAND_LAST is accepted at R = E + offset. A read up to E returns both fields of the frame before,
+  // one from E + 1 both fields of the new frame. The two frames of the case differ in both fields,
+  // so a read that mixed them would match neither.
+  localparam int UPDATE_OFFSETS = 8;
+
+  task automatic axil_cand_last_at_update();
+    int offsets [UPDATE_OFFSETS] = '{0, 1, 1, 0, -1, 2, -2, 3};
+    int step = 0;
+    logic [31:0] old_word;
+    logic [4:0] flags;
+
+    measure_latencies();
+    load_case("update");
+    axil_read(CAND_LAST, old_word);
+    while (step < UPDATE_OFFSETS) begin
+      ready_policy = READY_HOLD_LAST;
+      manual_ready = 1'b0;
+      stream_frames(case_frames);
+      for (int frame = 0; frame < case_frames; frame++) begin
+        int offset = offsets[step % UPDATE_OFFSETS];
+        logic [31:0] new_word = frame_word(frame);
+        logic [31:0] data;
+        longint start;
+        longint read_at;
+        longint accept_at;
+        string what;
+
+        step++;
+        what = $sformatf("CAND_LAST read %0d cycles from the update to %08h", offset, new_word);
+        if (new_word[15:8] == old_word[15:8] || new_word[5:0] == old_word[5:0])
+          fail($sformatf("%s: the frame before left %08h, which shares a field", what, old_word));
+        wait_last_offered();
+        reg_expect(CAND_LAST, old_word, {what, ", while the last record waits"});
+
+        if (!cfg_aligned())
+          core_tick();
+        start = core_edges;
+        read_at = start + 8 + read_latency;
+        accept_at = read_at - offset;
+        fork
+          begin
+            core_ticks(8);
+            axil_read(CAND_LAST, data);
+          end
+          begin
+            while (core_edges < accept_at - 1)
+              core_tick();
+            manual_ready = 1'b1;
+            core_tick();
+            manual_ready = 1'b0;
+          end
+        join
+        if (read_edge != read_at || last_record_edge != accept_at)
+          fail($sformatf("%s: read accepted at edge %0d and last record at %0d, planned %0d and %0d",
+                         what, read_edge, last_record_edge, read_at, accept_at));
+        if (data !== (offset <= 0 ? old_word : new_word))
+          fail($sformatf("%s: read %08h, expected the %s value %08h", what, data,
+                         offset <= 0 ? "old" : "new", offset <= 0 ? old_word : new_word));
+        reg_expect(CAND_LAST, new_word, {what, ", after it"});
+        old_word = new_word;
+      end
+      wait_records();
+      wait_quiet();
+      read_status(flags);
+      if (flags !== case_status)
+        fail($sformatf("case %s with held last records: STATUS flags %02h, expected %02h", case_name,
+                       flags, case_status));
+    end
+    ready_policy = READY_ALWAYS;
+    source_on = 1'b0;
+    source_gated = 1'b0;
+    $display("axil: CAND_LAST read against its update at offsets -2 to 3 passed");
+  endtask
diff -ruN a/tb/sittella_rsd_tb_resets.svh b/tb/sittella_rsd_tb_resets.svh
--- a/tb/sittella_rsd_tb_resets.svh
+++ b/tb/sittella_rsd_tb_resets.svh
@@ -11,6 +11,8 @@
     reset_mid_traffic();
     reset_during_event();
     reset_during_commit();
+    reset_cand_last();
+    reset_at_last_record();
   endtask
 
   task automatic expect_flags(input logic [4:0] value, input string what);
@@ -148,6 +150,8 @@
       source_stop();
       core_reset_pulse();
       record_index = 0;
+      cand_last_before = 32'h0;
+      cand_last_before_known = 1'b1;
       run_case();
     end
 
@@ -347,3 +351,170 @@
     end
     $display("resets: COMMIT crossing with each reset at 8 offsets passed");
   endtask
+
+  // CAND_LAST ACROSS RESETS
+  // The dropped case starts with 33 survivors and then 294, which fill the list and count past 32
+  // long before the frame ends. core_rst_n comes once while that frame collects its survivors and
+  // once while its list waits at the output. CAND_LAST must read 0 from the reset until a later
+  // frame finishes, and that frame's DROPPED shows that the lost count was cleared.
+  task automatic reset_cand_last();
+    int frames;
+
+    load_case("dropped");
+    ready_policy = READY_ALWAYS;
+    run_case(1_000_000, 2);
+    if (frame_word(1) == 32'h0)
+      fail("the dropped case's second frame leaves CAND_LAST at 0");
+
+    if (!cfg_aligned())
+      core_tick();
+    cfg_reset_pulse();
+    reg_expect(CAND_LAST, frame_word(1), "CAND_LAST after cfg_rst_n alone");
+    axil_write(IRQ_ENABLE, 32'(ALL_EVENTS));
+
+    for (int point = 0; point < 2; point++) begin
+      string what = point == 0 ? "core_rst_n while a frame collects" : "core_rst_n while a list waits";
+
+      read_frame_count(frames);
+      ready_policy = READY_ALWAYS;
+      stream_frames(2);
+      while (frames_finished < 1)
+        core_tick();
+      ready_policy = READY_MANUAL;
+      manual_ready = 1'b0;
+      reg_expect(CAND_LAST, frame_word(0), {"CAND_LAST after the first frame, before ", what});
+      wait_beats(beat_count);
+      if (point == 0) begin
+        core_ticks(1600);
+        if (m_axis_cand_tvalid !== 1'b0)
+          fail({"the second frame offers a record before ", what});
+      end else begin
+        wait_offered();
+      end
+      reg_expect(CAND_LAST, frame_word(0), {"CAND_LAST before ", what});
+      source_stop();
+      core_reset_pulse();
+      reg_expect(CAND_LAST, 32'h0, {"CAND_LAST after ", what});
+      while (!s_axis_pix_tready)
+        core_tick();
+      reg_expect(CAND_LAST, 32'h0, {"CAND_LAST after the clearing that follows ", what});
+      expect_frame_count(frames + 1, what);
+      ready_policy = READY_ALWAYS;
+
+      cand_last_before = 32'h0;
+      cand_last_before_known = 1'b1;
+      run_case(1_000_000, point == 0 ? 1 : 0);
+    end
+    $display("resets: CAND_LAST across cfg_rst_n and core_rst_n passed");
+  endtask
+
+  // CORE RESET AT THE LAST RECORD
+  // The dropped case's first frame leaves CAND_LAST at 32 records and DROPPED 1, and the sink holds
+  // the last record of the second frame (DROPPED 255) until a planned edge A. core_rst_n falls after
+  // edge R - 3, so R = A + offset is the first edge at which the synchronized reset clears the output
+  // stage and CAND_LAST. With R at or before A the reset wins, and the record is withdrawn or taken at
+  // A = R. With R after A the frame finishes at A, and a read accepted from A + 1 to R returns its
+  // fields. FRAME_DONE is then left open, because the edge at which its toggle flips is not specified.
+  localparam int LAST_RECORD_OFFSETS = 6;    // offsets -2 to 3
+
+  task automatic reset_at_last_record();
+    measure_latencies();
+    load_case("dropped");
+    if (frame_word(0) == 32'h0 || frame_dropped[1] == 0)
+      fail("the dropped case's first two frames do not fit the reset at the last record");
+
+    for (int step = 0; step < 2 * LAST_RECORD_OFFSETS; step++) begin
+      int offset = step / 2 - 2;
+      bit between = step % 2 == 1;     // A falls between two cfg_clk edges
+      int frames;
+      int count;
+      int delivered;
+      longint start;
+      longint accept_at;
+      longint reset_at;
+      longint read_at;
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [4:0] flags;
+      string what = $sformatf("core_rst_n first acting %0d edges from the last record", offset);
+
+      if (between)
+        what = {what, ", taken between cfg_clk edges"};
+      else
+        what = {what, ", taken on a cfg_clk edge"};
+      if ($test$plusargs("verbose")) $display("%0d: %s", core_edges, what);
+
+      // Second frame's last record held
+      read_frame_count(frames);
+      ready_policy = READY_ALWAYS;
+      stream_frames(2);
+      while (frames_finished < 1)
+        core_tick();
+      ready_policy = READY_HOLD_LAST;
+      manual_ready = 1'b0;
+      wait_last_offered();
+      source_stop();
+      expect_flags(FRAME_DONE | CAND_OVERFLOW, {what, ", while the last record waits"});
+      expect_frame_count(frames + 1, {what, ", while the last record waits"});
+      reg_expect(CAND_LAST, frame_word(0), {what, ", CAND_LAST while the last record waits"});
+      clear_status();
+
+      // Planned edges
+      if (!cfg_aligned())
+        core_tick();
+      start = core_edges;
+      accept_at = start + 8 + between;
+      reset_at = accept_at + offset;
+      read_at = accept_at + (between ? 1 : 2);
+      fork
+        begin
+          while (core_edges < reset_at - 3)
+            core_tick();
+          core_reset_pulse();
+        end
+        begin
+          while (core_edges < read_at - read_latency)
+            core_tick();
+          axil_read(CAND_LAST, data);
+        end
+        begin
+          while (core_edges < accept_at - 1) begin
+            if (core_edges == reset_at - 1 && m_axis_cand_tvalid !== 1'b1)
+              fail($sformatf("%s: the last record was withdrawn before edge %0d", what, reset_at));
+            core_tick();
+          end
+          manual_ready = 1'b1;
+          core_tick();
+          manual_ready = 1'b0;
+        end
+      join
+      ready_policy = READY_ALWAYS;
+
+      // Last record
+      if (offset < 0 && frames_finished != 1)
+        fail($sformatf("%s: the master took the last record after the reset withdrew it", what));
+      if (offset >= 0 && (frames_finished != 2 || finish_edge[1] != accept_at))
+        fail($sformatf("%s: the last record was not taken at edge %0d", what, accept_at));
+
+      // Read at the first cfg_clk edge after A
+      value = read_at <= reset_at ? frame_word(1) : 32'h0;
+      if (read_edge != read_at)
+        fail($sformatf("%s: CAND_LAST read accepted at edge %0d, planned %0d", what, read_edge, read_at));
+      if (data !== value)
+        fail($sformatf("%s: CAND_LAST read accepted at A + %0d returned %08h, expected %08h", what,
+                       read_at - accept_at, data, value));
+
+      // After the clearing
+      while (s_axis_pix_tready !== 1'b1)
+        core_tick();
+      reg_expect(CAND_LAST, 32'h0, {"CAND_LAST after ", what});
+      read_frame_count(count);
+      read_status(flags);
+      delivered = count - (frames + 1);
+      if (delivered < 0 || delivered > 1 || (offset <= 0 && delivered != 0))
+        fail($sformatf("%s: FRAME_COUNT %0d after %0d frames", what, count, frames + 1));
+      if (flags !== (delivered == 1 ? FRAME_DONE : 5'h00))
+        fail($sformatf("%s: STATUS flags %02h with FRAME_COUNT %0d", what, flags, count));
+    end
+    $display("resets: core_rst_n against the last record at offsets -2 to 3 passed");
+  endtask
