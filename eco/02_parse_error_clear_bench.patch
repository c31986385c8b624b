--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -289,25 +289,22 @@
 ``PARSE`` bit and enters its error state, in which it parses and stores
 nothing. The payload cycle in which the error is found adds nothing to the
 stream (a no-match head that would run into the next cycle is an error of the
-cycle in which it starts), so the words of that superframe that were complete before it are
-kept, and the rest are sent as zeros (and counted as short).
+cycle in which it starts), so the words of that superframe that were complete
+before it are kept, and the rest are sent as zeros (and counted as short).
 
-The error state is left at a superframe start when software has written a 1
-to the slice's bit in ``RESTART`` since the previous superframe start, before
-or after the error. The slice then parses the new superframe from its start.
-Every superframe start drops the ``RESTART`` request, so a request that finds
-no error state at the next start has no effect. A ``RESTART`` accepted within
-16 clocks of the clock in which an alignment cycle enters can take effect at
-that start or at the next one (the order is free). A resync clears the error
-state and the request.
+The next superframe start ends the error state, and the slice parses the new
+superframe from its start as usual. For example, after a no-match start in
+payload cycle 128 of superframe ``n``, the slice sends its words of ``n`` that
+were complete before the error, zeros after them, and then every word of
+``n+1``. No register write is needed. A resync also ends the error state.
 
 An error in payload cycle 255 is found in the clock after cycle 255 enters.
-When the alignment cycle enters in that same clock, the error and the start
-coincide and the error wins: the error state stays, and the new superframe is
-not parsed either, whatever ``RESTART`` did before. With at least one clock
-without ``sym_valid`` between them, the error comes first and a ``RESTART``
-written before the start ends it there. The design review table describes the
-change planned for the coinciding case.
+When the alignment cycle of the next superframe enters in that same clock, the
+error and the start coincide. The error belongs to the old superframe and is
+counted, but the start wins, so the new superframe is parsed from its start
+like any other. With at least one clock without ``sym_valid`` between cycle
+255 and the alignment cycle, the error comes first and that start ends it.
+Either way a parse error never costs the next superframe.
 
 Output
 ------
@@ -425,8 +422,8 @@
      - ``RESTART``
      - WO
      - 0
-     - Bit ``k`` written as 1 ends slice ``k``'s error state at the next
-       superframe start. Reads 0.
+     - No effect. A write gets OKAY and changes nothing, and a read returns
+       0. Parse errors end without it (see Parse errors).
    * - ``0x014``
      - ``STATUS``
      - RO, W1C
@@ -521,5 +518,5 @@
 2. The aligner locks on the third alignment cycle it sees. The superframe that
    begins there leaves on ``col_data`` after the next alignment cycle, and
    every later one follows it.
-3. Poll ``STATUS`` or wait for an alarm. After a parse error in slice ``k``,
-   write ``RESTART`` bit ``k``; the slice resumes at the next superframe.
+3. Poll ``STATUS`` or wait for an alarm. A slice that has had a parse error
+   resumes by itself at the next superframe.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,13 +41,13 @@
         raise RuntimeError("gen_cases: " + message)
 
 
-def check_payload(result, payloads, config, held=()):
-    """The words that left must be the transmitter's streams. Slices in held send nothing."""
+def check_payload(result, payloads, config):
+    """The words that left must be the transmitter's streams."""
     left = result.superframes
     require(len(left) == SUPERFRAMES - LOCK_SUPERFRAME, "%d superframes left" % len(left))
     for number, (superframe, groups) in enumerate(zip(left, payloads[LOCK_SUPERFRAME:]), LOCK_SUPERFRAME):
         for index, group in enumerate(groups):
-            stream = "" if (number, index) in held else group.stream()
+            stream = group.stream()
             require(superframe.streams[index] == stream,
                     "superframe %d slice %d differs from the transmitter" % (number, index))
             require(superframe.words[index] == model.cut_words(stream, config.words),
@@ -89,14 +89,14 @@
         3 * 256 + 255: 2,
         5 * 256: 6,
     }
-    injections = {(3, 5): {"no_match": (128, 37)}}
+    injections = {(2, 6): {"overrun": 62}, (3, 5): {"no_match": (128, 37)}, (4, 2): {"overrun": 61}}
     clocks, result, payloads = build(10, config, flips, gaps, injections)
-    check_payload(result, payloads, config, held={(4, 5), (5, 5)})
+    check_payload(result, payloads, config)
     errors = [(error.slice, error.cycle, error.kind) for error in result.parse_errors]
-    require(errors == [(5, 128, "no-match")], "parse errors %s" % errors)
+    require(errors == [(6, 255, "overrun"), (5, 128, "no-match"), (2, 255, "overrun")], "parse errors %s" % errors)
     kept = len(result.superframes[1].streams[5]) // model.WORD_BITS
     require(0 < kept < config.words, "%d words kept before the parse error" % kept)
-    require(result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": 3, "SUPERFRAMES": 5},
+    require(result.counters == {"PARSE_ERRORS": 3, "SHORT_FRAMES": 1, "SUPERFRAMES": 5},
             "counters %s" % result.counters)
     note = [
         "Codebook 1, W = 40, a random legal PARITY (quarter counts %s)." % model.quarter_counts(config.parity),
@@ -104,9 +104,15 @@
         " superframes 2 to 5 leave, and a seventh alignment cycle and %d idle clocks end the stimulus." % TAIL_IDLE,
         "Alignment words carry %s flipped bits. The 5 in superframe 4 is a miss in Lock, and that"
         " superframe is still taken as aligned." % ", ".join(map(str, flips)),
+        "Superframe 2 has a head codeword in slice 6 that starts at dimension 62 of payload cycle 255"
+        " and runs past the superframe. The error is found in the clock in which the next alignment"
+        " cycle enters and counts, but that start ends it, and slice 6 sends superframe 3 whole.",
         "Superframe 3 has a no-match start in slice 5 at payload cycle 128, dimension 37. Slice 5 keeps"
-        " words 0 to %d of that superframe and sends zeros after them. No RESTART is written, so its"
-        " words of superframes 4 and 5 are zeros too." % (kept - 1),
+        " words 0 to %d of that superframe and sends zeros after them, and the next start ends its"
+        " error state." % (kept - 1),
+        "Superframe 4 has a head codeword in slice 2 that runs past the superframe from dimension 61."
+        " Six idle clocks follow payload cycle 255, so the next start ends the error state.",
+        "No RESTART is written. Every other superframe of every slice leaves whole.",
         "Idle clocks (valid cycle number: count): %s." % ", ".join("%d: %d" % item for item in sorted(gaps.items())),
     ]
     return "model_cb1", config, clocks, result, note
--- a/model/psdm_model.py
+++ b/model/psdm_model.py
@@ -34,10 +34,6 @@
 MASK64 = (1 << 64) - 1
 MASK128 = (1 << 128) - 1
 
-# A RESTART written this close to a superframe start may act at either of two
-# starts, so the model refuses such stimuli.
-RESTART_GUARD = 16
-
 HUNT = "hunt"
 CONFIRM = "confirm"
 LOCK = "lock"
@@ -396,7 +392,6 @@
     def __init__(self):
         self.error = False
         self.error_found = -1
-        self.last_start = -1
         self.clear()
 
     def clear(self):
@@ -420,10 +415,7 @@
         self.book = Codebook(config.codebook, config.longest)
         self.dims = data_sign_dims(config.parity)
 
-    def run(self, clocks, restarts=()):
-        """restarts holds (clock, mask) pairs: RESTART written with mask at that clock."""
-        self.restarts = [[clock for clock, mask in restarts if (mask >> index) & 1]
-                         for index in range(SLICES)]
+    def run(self, clocks):
         self.slices = [SliceState() for _ in range(SLICES)]
         self.counters = {"PARSE_ERRORS": 0, "SHORT_FRAMES": 0, "SUPERFRAMES": 0}
         self.superframes = []
@@ -433,7 +425,6 @@
         self.drops = []
         self.lof = False
         self.current = None
-        self.starts = []
 
         states = []
         state = HUNT
@@ -482,7 +473,6 @@
                     self._payload(clock, position, sign, amp)
             states.append(state)
 
-        self._check_restarts()
         counters = {name: min(value, COUNTER_MAX) for name, value in self.counters.items()}
         return Result(self.words, self.superframes, counters, states, self.locks,
                       self.drops, self.lof, self.parse_errors)
@@ -501,16 +491,13 @@
 
     def _start(self, clock):
         self.counters["SUPERFRAMES"] += 1
-        self.starts.append(clock)
         if not self.config.enable:
             self.current = None
             return
-        for index, state in enumerate(self.slices):
-            requested = any(state.last_start < write < clock for write in self.restarts[index])
-            # an error found in the clock in which the alignment cycle enters wins over the start
-            if state.error and requested and state.error_found != clock:
-                state.error = False
-            state.last_start = clock
+        for state in self.slices:
+            # Every start ends the error state, also one found in the clock in which the
+            # alignment cycle enters: that error belongs to the old superframe and still counts.
+            state.error = False
             state.clear()
         self.current = clock
 
@@ -564,13 +551,6 @@
                 self.words.append(slice_words[index])
         self.current = None
 
-    def _check_restarts(self):
-        for index in range(SLICES):
-            for write in self.restarts[index]:
-                if any(abs(write - start) <= RESTART_GUARD for start in self.starts):
-                    raise ValueError("RESTART of slice %d at clock %d is within %d clocks of a "
-                                     "superframe start" % (index, write, RESTART_GUARD))
-
 
 # local-rate bound
 
--- a/tb/demap_tb.sv
+++ b/tb/demap_tb.sv
@@ -340,7 +340,7 @@
           else
             shadow_words = int'(data);
         end
-        REG_RESTART: sb.restart_written(data[7:0], current, cycle);
+        REG_RESTART: ;
         REG_STATUS: begin
           for (int i = STATUS_LOF; i <= STATUS_SHORT; i++)
             if (data[i])
@@ -569,8 +569,6 @@
               && !(core_reset_level && enable_activity(clock) != 0
                    && lof_clock >= 0 && clock - lof_clock <= LOCK_LOSS_LATENCY);
     sb.record_activity(clock, activity, settled);
-    if (activity == 0)
-      sb.resync();
     if (new_frame)
       sb.frame_started(current, clock, activity != 0);
     else if (valid && position_now > 0 && !replay_active) begin
@@ -1178,37 +1176,63 @@
     check_counters(0);
   endtask
 
-  // RESTART before and after an error, in its own superframe or a later one,
-  // a request that finds no error, and cycle 255 errors that coincide with
-  // the next start or come before it. The no-match start of slice 6 runs
-  // into cycle 129. Slice 0 then stays in error over two starts, so its
-  // superframe 10 uses the half that still holds the words of superframe 8
-  // and must read as zeros all the same.
+  // Every parse error ends at the next superframe start without RESTART, and
+  // the slice parses that superframe word for word. The errors fall in
+  // payload cycles 1, 100, 128, 200 and 253 to 255, and the no-match starts
+  // of slice 6 in cycle 128 and slice 3 in cycle 254 run into the next
+  // cycle. A cycle 255 error found in the clock in which the next alignment
+  // cycle enters still counts, but the start wins, so the new superframe is
+  // parsed whole. With one clock without sym_valid in between the error
+  // comes first and the start ends it. Slice 0 stores no word of superframe
+  // 6, whose half still holds its words of superframe 4, and must read as
+  // zeros all the same. It stores no word of superframes 11 and 12 either, so
+  // superframe 12 lands on the half that holds superframe 10 with nothing
+  // written since, and must read as zeros too. RESTART writes before, during
+  // and just ahead of these errors must change nothing.
   task automatic run_parse_errors();
-    logic [7:0] planned_unparsed [12];
+    logic [7:0] planned_unparsed [14];
+    int after_frame [15];
+    int after_slice [15];
+    int empty_frames [3];
     int sweep_first;
     watchdog_clocks = 52000;
     default_permille = 600;
-    plan_for(2).set_error(1, ERROR_NO_MATCH, 1, 0);
+
+    // errors that end at the next start
+    plan_for(2).set_error(0, ERROR_NO_MATCH, 1, 0);
+    plan_for(2).set_error(1, ERROR_NO_MATCH, 1, $urandom_range(0, DIMS - 1));
     plan_for(3).set_error(4, ERROR_NO_MATCH, 128, $urandom_range(0, DIMS - 1));
+    plan_for(3).set_error(6, ERROR_NO_MATCH, 128, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
     plan_for(4).set_error(3, ERROR_NO_MATCH, 100, $urandom_range(0, DIMS - 1));
-    plan_for(4).set_error(6, ERROR_NO_MATCH, 128, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
-    plan_for(4).set_error(7, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
-    plan_for(4).set_slice(7, MODE_RANDOM, 9);
-    plan_for(5).set_error(0, ERROR_NO_MATCH, LAST_CYCLE, $urandom_range(40, DIMS - LONGEST));
-    plan_for(5).set_slice(0, MODE_RANDOM, 9);
-    plan_for(5).set_gaps(0, $urandom_range(1, 3));
-    plan_for(6).set_error(2, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
-    plan_for(6).set_gaps(0, $urandom_range(1, 3));
-    plan_for(8).set_error(0, ERROR_NO_MATCH, 200, $urandom_range(0, DIMS - 1));
-    planned_unparsed = '{8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'hC0, 8'h80, 8'h04, 8'h00, 8'h01, 8'h01, 8'h00};
-    sweep_first = 13;
+    plan_for(5).set_error(2, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
+    plan_for(5).set_gaps(0, 1);
+    plan_for(6).set_error(5, ERROR_NO_MATCH, LAST_CYCLE, $urandom_range(0, DIMS - LONGEST));
+    plan_for(6).set_gaps(0, $urandom_range(2, 3));
+    plan_for(7).set_error(0, ERROR_NO_MATCH, LAST_CYCLE, $urandom_range(40, DIMS - LONGEST));
+    plan_for(7).set_gaps(0, 1);
+    plan_for(8).set_error(3, ERROR_NO_MATCH, 254, DIMS - 1);
+    plan_for(8).set_error(6, ERROR_NO_MATCH, 253, $urandom_range(0, DIMS - 1));
+    plan_for(9).set_error(0, ERROR_NO_MATCH, 200, $urandom_range(0, DIMS - 1));
+    plan_for(6).set_error(0, ERROR_NO_MATCH, 1, 0);
+    plan_for(11).set_error(0, ERROR_NO_MATCH, 1, 0);
+    plan_for(12).set_error(0, ERROR_NO_MATCH, 1, 0);
+
+    // cycle 255 errors that coincide with the next start
+    plan_for(4).set_error(0, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
+    plan_for(4).set_error(7, ERROR_NO_MATCH, LAST_CYCLE, $urandom_range(40, DIMS - LONGEST));
+    plan_for(9).set_error(5, ERROR_PAST_END, LAST_CYCLE, $urandom_range(DIMS - LONGEST + 1, DIMS - 1));
+
+    planned_unparsed = '{default: 8'h00};
+    after_frame = '{3, 3, 4, 4, 5, 6, 7, 8, 9, 9, 10, 5, 5, 10, 13};
+    after_slice = '{0, 1, 4, 6, 3, 2, 5, 0, 3, 6, 0, 0, 7, 5, 0};
+    empty_frames = '{6, 11, 12};
+    sweep_first = 15;
     plan_sweep(sweep_first);
     reg_write_expect(REG_CODEBOOK, 3, RESP_OKAY);
     enable(1);
     start_traffic();
 
-    // error in cycle 1 of superframe 2, then STATUS.PARSE cleared and set again
+    // errors in cycle 1 of superframe 2, then STATUS.PARSE cleared and set again
     wait_frame(3, 40);
     check_status();
     if (alarm_parse !== 1'b1)
@@ -1219,37 +1243,25 @@
     if (alarm_parse !== 1'b0)
       fail("alarm_parse high after STATUS.PARSE was cleared");
 
-    // slice 1 after its error, slice 4 before its error in cycle 128, and
-    // slice 6 with no error, whose request the next start drops
+    // RESTART of slices that parse without error, in mid-superframe
     wait_frame(3, 60);
-    reg_write_expect(REG_RESTART, 32'h52, RESP_OKAY);
-    if (driven_index != 3 || driven_position >= 128)
-      fail("bench test construction: RESTART of slice 4 not before its error");
+    reg_write_expect(REG_RESTART, 32'h2D, RESP_OKAY);
 
-    // slice 3 after its error in this superframe, slice 7 before its cycle
-    // 255 error, which coincides with the next start and wins
+    // RESTART of slices 0 and 7 before their coinciding cycle 255 errors,
+    // well ahead of the start and just before it, then in superframe 5
     wait_frame(4, 200);
-    reg_write_expect(REG_RESTART, 32'h88, RESP_OKAY);
-
-    // slice 6 a superframe after its error, slice 0 before its cycle 255
-    // error, which comes before the next start
+    reg_write_expect(REG_RESTART, 32'h81, RESP_OKAY);
+    wait_frame(4, 250);
+    reg_write_expect(REG_RESTART, 32'h81, RESP_OKAY);
     wait_frame(5, 100);
-    reg_write_expect(REG_RESTART, 32'h41, RESP_OKAY);
-    wait_frame(6, 100);
-    reg_write_expect(REG_RESTART, 32'h80, RESP_OKAY);
-    wait_frame(7, 100);
-    reg_write_expect(REG_RESTART, 32'h04, RESP_OKAY);
-
-    // slice 0 two superframes after its error
-    wait_frame(10, 100);
-    reg_write_expect(REG_RESTART, 32'h01, RESP_OKAY);
-    wait_resolved(10);
+    reg_write_expect(REG_RESTART, 32'h81, RESP_OKAY);
+    wait_resolved(12);
 
-    for (int n = 2; n <= 11; n++) begin
+    for (int n = 2; n <= 13; n++) begin
       logic [7:0] unparsed;
       superframe frame;
       frame = sb.find(n);
-      if (n <= 10)
+      if (n <= 12)
         expect_done(n);
       for (int k = 0; k < SLICES; k++)
         unparsed[k] = frame.unparsed[k];
@@ -1257,40 +1269,44 @@
         fail($sformatf("bench: superframe %0d starts with slices %b in error, planned %b", n, unparsed,
                        planned_unparsed[n]));
     end
-    if (sb.find(8).stream_bits[0] < 64 * WORD_BITS)
-      fail($sformatf("bench: slice 0 stored only %0d words of superframe 8 before its error",
-                     sb.find(8).stream_bits[0] / WORD_BITS));
-    begin
+
+    // The superframe after each error, or after the one that a coinciding
+    // error costs, must carry all W words of real data, so that the
+    // scoreboard has compared it in full.
+    foreach (after_frame[i]) begin
       superframe frame;
-      frame = sb.find(4);
-      note($sformatf("superframe 4 slice 7 kept %0d of %0d words before its cycle 255 error",
-                     frame.stream_bits[7] / WORD_BITS, frame.words));
-      if (!frame.short_slice[7])
-        fail("bench: the cycle 255 error of superframe 4 does not cost a word");
-      if (sb.find(5).start_clock != frame.entry[LAST_CYCLE] + 1)
-        fail("bench: the cycle 255 error of superframe 4 does not coincide with the next start");
-      frame = sb.find(5);
-      if (!frame.short_slice[0])
-        fail("bench: the cycle 255 error of superframe 5 does not cost a word");
-      note($sformatf("superframes 5 and 6 end with %0d and %0d clocks without sym_valid",
-                     sb.find(6).start_clock - frame.entry[LAST_CYCLE] - 1,
-                     sb.find(7).start_clock - sb.find(6).entry[LAST_CYCLE] - 1));
-      if (sb.find(6).start_clock - frame.entry[LAST_CYCLE] < 2)
-        fail("bench: the cycle 255 error of superframe 5 does not come before the next start");
-      frame = sb.find(6);
-      if (frame.short_slice[2] || frame.error_cycle[2] != LAST_CYCLE)
-        fail("bench: slice 2 of superframe 6 should fill its words before its cycle 255 error");
-    end
-    if (sb.parse_errors != 8)
-      fail($sformatf("bench: %0d parse errors planned to count, not 8", sb.parse_errors));
+      frame = sb.find(after_frame[i]);
+      if (frame.unparsed[after_slice[i]] || frame.short_slice[after_slice[i]])
+        fail($sformatf("bench: superframe %0d slice %0d does not fill its words after the error",
+                       after_frame[i], after_slice[i]));
+    end
+    if (sb.find(4).stream_bits[0] < 64 * WORD_BITS)
+      fail($sformatf("bench: slice 0 stored only %0d words of superframe 4",
+                     sb.find(4).stream_bits[0] / WORD_BITS));
+    foreach (empty_frames[i])
+      if (sb.find(empty_frames[i]).stream_bits[0] != 0)
+        fail($sformatf("bench: slice 0 stored %0d bits of superframe %0d before its error",
+                       sb.find(empty_frames[i]).stream_bits[0], empty_frames[i]));
+    if (sb.find(5).start_clock != sb.find(4).entry[LAST_CYCLE] + 1
+        || sb.find(10).start_clock != sb.find(9).entry[LAST_CYCLE] + 1)
+      fail("bench: a coinciding cycle 255 error does not meet the next start");
+    if (sb.find(6).start_clock != sb.find(5).entry[LAST_CYCLE] + 2
+        || sb.find(8).start_clock != sb.find(7).entry[LAST_CYCLE] + 2)
+      fail("bench: a cycle 255 error is not one clock without sym_valid ahead of the next start");
+    if (sb.find(5).short_slice[2] || sb.find(5).error_cycle[2] != LAST_CYCLE)
+      fail("bench: slice 2 of superframe 5 should fill its words before its cycle 255 error");
+    note($sformatf("superframe 6 ends with %0d clocks without sym_valid",
+                   sb.find(7).start_clock - sb.find(6).entry[LAST_CYCLE] - 1));
+    if (sb.parse_errors != 17)
+      fail($sformatf("bench: %0d parse errors planned to count, not 17", sb.parse_errors));
     check_status();
     check_counters(1);
     if (driven_index >= sweep_first)
       fail("bench test construction: the sweep started before the first checks ended");
 
     run_sweep(sweep_first);
-    if (sb.parse_errors != 8 + SWEEP_FRAMES * SLICES)
-      fail($sformatf("bench: %0d parse errors counted, planned %0d", sb.parse_errors, 8 + SWEEP_FRAMES * SLICES));
+    if (sb.parse_errors != 17 + SWEEP_FRAMES * SLICES)
+      fail($sformatf("bench: %0d parse errors counted, planned %0d", sb.parse_errors, 17 + SWEEP_FRAMES * SLICES));
     check_status();
     check_counters(1);
   endtask
@@ -1350,8 +1366,8 @@
       end
   endfunction
 
-  // RESTART of all slices in mid-superframe, before or after their errors,
-  // so each superframe of the sweep is parsed from its start.
+  // Each superframe of the sweep is parsed from its start, with no RESTART,
+  // and leaves whole.
   task automatic run_sweep(int first);
     int checked;
     int straddling;
@@ -1365,7 +1381,6 @@
       superframe frame;
       wait_frame(first + step, SF_CYCLES / 2);
       if (step < SWEEP_FRAMES) begin
-        reg_write_expect(REG_RESTART, 32'hFF, RESP_OKAY);
         frame = sb.find(first + step);
         for (int k = 0; k < SLICES; k++) begin
           if (frame.unparsed[k])
@@ -1455,14 +1470,15 @@
     wait_resolved(2);
     expect_done(2);
 
-    // middle: disable while superframe 3 leaves, enable at cycle 128 of 4;
-    // the resync ends the error state of slices 2 and 5
+    // middle: disable while superframe 3 leaves, enable at cycle 128 of 4.
+    // The start of superframe 4 has already ended the errors of slices 2 and
+    // 5, the coinciding cycle 255 error of slice 5 too.
     disable_at("middle", 4, 60);
     reenable_at("middle", 4, 128);
-    if (!sb.find(4).unparsed[2] || !sb.find(4).unparsed[5])
-      fail("bench: slices 2 and 5 should be in error at the start of superframe 4");
+    if (sb.find(4).unparsed[2] || sb.find(4).unparsed[5])
+      fail("bench: slices 2 and 5 should parse superframe 4 from its start");
     if (sb.find(5).unparsed[2] || sb.find(5).unparsed[5])
-      fail("bench: the resync should end the error state of slices 2 and 5");
+      fail("bench: slices 2 and 5 should parse superframe 5");
     expect_done(5);
 
     // just before an alignment cycle
@@ -2017,17 +2033,15 @@
     gap_left = 1;
   endtask
 
-  // RESTART taken around a superframe start, after the parse error run with
-  // the stream stopped and set up again. In trial t, slice k = t mod 8 has a
-  // no-match start in payload cycle 20 of superframe e = f + 2t, where f is
-  // the fifth superframe driven after the trials are planned, and RESTART bit
-  // k is taken at the axi_aclk edge A+o, where A is the clock in
-  // which the alignment cycle of e+1 enters. From A-16 to A+16 the request
-  // may end the error at that start or at the next one, so the slice's words
-  // of e+1 may be its payload or zeros (the scoreboard takes word 0 as the
-  // answer); further out the model knows the start. Its words of e+2 must be
-  // its payload in every case, and every superframe must leave whole. The
-  // offsets run from -2 to +4, with -24 and +24 for the two sure cases.
+  // Parse errors end at the next start whatever RESTART does. After the parse
+  // error run the stream is stopped and set up again, and in trial t slice
+  // k = t mod 8 has a no-match start in payload cycle 20 of superframe
+  // e = f + 2t, where f is the fifth superframe driven after the trials are
+  // planned. RESTART bit k, which has no effect, is taken at the axi_aclk edge
+  // A+o, where A is the clock in which the alignment cycle of e+1 enters. The
+  // start of e+1 ends the error, so the slice's words of e+1 and e+2 must be
+  // its payload, and every superframe must leave whole. The offsets run from
+  // -2 to +4, with -24 and +24 further out.
   // Each offset is reachable on one phase of A, and a clock without
   // sym_valid in mid-superframe moves the next A to the phase with more
   // offsets left. CODEBOOK 3, WORDS 50 and the reset PARITY.
@@ -2062,8 +2076,8 @@
                      k, offset < 0 ? "" : "+", offset, next.start_clock + offset, e + 1, next.wrong_words,
                      next.out_state == OUT_DONE ? "" : " and did not leave whole"));
     acted = next.unparsed[k] ? 2 : 1;
-    if ((offset < -RESTART_GUARD && acted != 1) || (offset > RESTART_GUARD && acted != 2))
-      fail($sformatf("bench: RESTART at A%s%0d acted at start %0d of 2", offset < 0 ? "" : "+", offset, acted));
+    if (acted != 1)
+      fail($sformatf("bench: slice %0d does not parse superframe %0d, after its error", k, e + 1));
     restart_acted.push_back(acted);
   endtask
 
@@ -2134,7 +2148,7 @@
       if (line[p][s] == "")
         line[p][s] = " no offset";
     for (int p = 1; p >= 0; p--)
-      note($sformatf("RESTART with A %s axi_aclk edge: acted at the first start when taken at%s, at the second when taken at%s",
+      note($sformatf("RESTART with A %s axi_aclk edge: the error ended at the first start with RESTART taken at%s, at the second at%s",
                      p ? "an" : "not an", line[p][0], line[p][1]));
     check_status();
     check_counters(1);
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -23,12 +23,9 @@
   localparam logic [63:0] ALIGN_SIGN = 64'h8f9c1493_725652af;
 
   // ENABLE acts within 16 clocks after its write response and a loss of lock
-  // within 16 clocks after the clock in which it happens. A RESTART accepted
-  // within 16 clocks of the clock in which an alignment cycle enters may act
-  // at that start or at the next one.
+  // within 16 clocks after the clock in which it happens.
   localparam int ENABLE_LATENCY = 16;
   localparam int LOCK_LOSS_LATENCY = 16;
-  localparam int RESTART_GUARD = 16;
   localparam int EVENT_ALARM_LATENCY = 40;
   localparam int WRITE_ALARM_LATENCY = 12;
 
@@ -349,11 +346,6 @@
     int stream_to [SLICES][SF_CYCLES];
     bit unparsed [SLICES];
     bit short_slice [SLICES];
-
-    // A RESTART near this start may or may not have ended the slice's error
-    // state at it; word 0 of the slice tells which (restart_resolved).
-    bit restart_either [SLICES];
-    bit restart_resolved [SLICES];
     int slice_pair_bits [SLICES];
     int max_pair_bits;
     int quarter_pair_bits [4];
@@ -412,8 +404,6 @@
         error_entry[k] = 0;
         unparsed[k] = 0;
         short_slice[k] = 0;
-        restart_either[k] = 0;
-        restart_resolved[k] = 0;
         slice_pair_bits[k] = 0;
         last_word_lost[k] = 0;
         for (int j = 0; j < MAX_WORDS; j++)
@@ -458,26 +448,11 @@
       int count;
       count = 0;
       for (int k = 0; k < SLICES; k++)
-        if (short_slice[k] || (restart_either[k] && !restart_resolved[k]) || (words > 0 && may_lose(k)))
+        if (short_slice[k] || (words > 0 && may_lose(k)))
           count++;
       return count;
     endfunction
 
-    // Word 0 of a slice whose RESTART may have acted at this start or at the
-    // next: the parsed word, or zeros when the slice stayed in its error
-    // state through this superframe. Any other word stays judged against the
-    // parsed words.
-    function void resolve_restart(int slice, logic [255:0] first_word);
-      restart_resolved[slice] = 1;
-      if (first_word === expected[slice][0] || first_word !== '0)
-        return;
-      unparsed[slice] = 1;
-      short_slice[slice] = (words > 0);
-      stream_bits[slice] = 0;
-      for (int j = 0; j < MAX_WORDS; j++)
-        expected[slice][j] = '0;
-    endfunction
-
     function logic [255:0] word_in_order(int position);
       return expected[position % SLICES][position / SLICES];
     endfunction
@@ -868,13 +843,6 @@
     int sending_position;
     bit count_losses;
 
-    // slice parse state
-    bit in_error [SLICES];
-    bit restart_armed [SLICES];
-    int restart_clock [SLICES];
-    bit error_at_end [SLICES];
-    int error_at_end_clock [SLICES];
-    bit coincided [SLICES];
 
     // counts since the last clear
     int parse_errors;
@@ -902,21 +870,9 @@
         unsure_sum[t] = 0;
         settled_sum[t] = 0;
       end
-      clear_slices();
       clear_counts();
     endfunction
 
-    function void clear_slices();
-      for (int k = 0; k < SLICES; k++) begin
-        in_error[k] = 0;
-        restart_armed[k] = 0;
-        restart_clock[k] = -1;
-        error_at_end[k] = 0;
-        error_at_end_clock[k] = -1;
-        coincided[k] = 0;
-      end
-    endfunction
-
     function void clear_counts();
       parse_errors = 0;
       clear_short_frames();
@@ -1035,53 +991,22 @@
       frame.legal = parity_legal(frame.codebook, frame.parity);
       frames.push_back(frame);
 
-      // Slice states at the superframe start. An error of payload cycle 255
-      // found in this very clock wins over the start and over RESTART. A
-      // RESTART accepted within RESTART_GUARD clocks before the start may act
-      // here or at the next start.
-      if (active) begin
-        for (int k = 0; k < SLICES; k++) begin
-          bit late;
-          coincided[k] = error_at_end[k] && error_at_end_clock[k] == clock;
-          if (error_at_end[k])
-            in_error[k] = 1;
-          error_at_end[k] = 0;
-          late = restart_armed[k] && clock - restart_clock[k] <= RESTART_GUARD;
-          if (late && coincided[k])
-            fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of a start where a cycle 255 error coincides",
-                           k, restart_clock[k], RESTART_GUARD));
-          if (late && !in_error[k] && frame.planned_error_cycle[k] != 0)
-            fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of the start of superframe %0d, which has a parse error",
-                           k, restart_clock[k], RESTART_GUARD, frame.index));
-          if (in_error[k] && restart_armed[k] && !coincided[k]) begin
-            in_error[k] = 0;
-            frame.restart_either[k] = late;
-          end
-          restart_armed[k] = 0;
-          frame.unparsed[k] = in_error[k];
-        end
-      end else
+      // Every start ends the error state, also one that payload cycle 255 of
+      // the old superframe finds in this very clock, so every slice parses
+      // the new superframe from its start.
+      if (active)
         for (int k = 0; k < SLICES; k++)
-          coincided[k] = 0;
+          frame.unparsed[k] = 0;
       encoder.reference(frame);
-      check_reference(frame);
-    endfunction
-
-    // A slice left open by a RESTART near the start must have no parse
-    // error, so that both ways meet again at the next start.
-    function void check_reference(superframe frame);
-      for (int k = 0; k < SLICES; k++) begin
-        if (frame.restart_either[k] && frame.planned_error_cycle[k] != 0)
-          fail($sformatf("bench test construction: superframe %0d slice %0d has a parse error, but a RESTART within %0d clocks of its start leaves open whether it is parsed",
-                         frame.index, k, RESTART_GUARD));
+      for (int k = 0; k < SLICES; k++)
         if (!frame.unparsed[k] && frame.error_cycle[k] != frame.planned_error_cycle[k])
           fail($sformatf("bench encoder and reference parse disagree: superframe %0d slice %0d error cycle %0d, planned %0d",
                          frame.index, k, frame.error_cycle[k], frame.planned_error_cycle[k]));
-      end
     endfunction
 
-    // A payload cycle entered at clock; a parse error in it takes effect now,
-    // one in payload cycle 255 in the next clock.
+    // A payload cycle entered at clock. A parse error of payload cycle 255 is
+    // found in the next clock, which may be the clock of the next start, and
+    // still counts.
     function bit payload_cycle(superframe frame, int cycle, int clock, bit active);
       bit error_found;
       error_found = 0;
@@ -1091,53 +1016,11 @@
         if (!frame.unparsed[k] && frame.error_cycle[k] == cycle) begin
           error_found = 1;
           parse_errors++;
-          if (cycle == LAST_CYCLE) begin
-            error_at_end[k] = 1;
-            error_at_end_clock[k] = clock + 1;
-          end else
-            in_error[k] = 1;
         end
       return error_found;
     endfunction
 
-    // A resync clears the error state and the RESTART requests.
-    function void resync();
-      clear_slices();
-    endfunction
-
-    // RESTART accepted at clock. Within RESTART_GUARD clocks after the start
-    // of the current superframe it may still act at that start: a slice in
-    // its error state then may parse the superframe or send zeros, and either
-    // way parses the next one. frame_started judges one accepted within
-    // RESTART_GUARD clocks before a start.
-    function void restart_written(logic [7:0] mask, superframe current, int clock);
-      bit early;
-      early = 0;
-      if (current != null)
-        early = current.start_clock >= 0 && clock - current.start_clock <= RESTART_GUARD;
-      for (int k = 0; k < SLICES; k++) begin
-        if (!mask[k])
-          continue;
-        if (early && coincided[k])
-          fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of a start where a cycle 255 error coincides",
-                         k, clock, RESTART_GUARD));
-        else if (early && current.unparsed[k]) begin
-          current.unparsed[k] = 0;
-          current.restart_either[k] = 1;
-          in_error[k] = 0;
-          encoder.reference(current);
-          check_reference(current);
-          continue;
-        end else if (early && current.planned_error_cycle[k] != 0)
-          fail($sformatf("bench test construction: RESTART of slice %0d at clock %0d, within %0d clocks of the start of superframe %0d, which has a parse error",
-                         k, clock, RESTART_GUARD, current.index));
-        restart_armed[k] = 1;
-        restart_clock[k] = clock;
-      end
-    endfunction
-
     function void core_reset();
-      clear_slices();
       clear_counts();
       short_status_cleared();
     endfunction
@@ -1255,8 +1138,6 @@
       int word;
       slice = sending_position % SLICES;
       word = sending_position / SLICES;
-      if (word == 0 && sending.restart_either[slice])
-        sending.resolve_restart(slice, observed);
       wanted = sending.word_in_order(sending_position);
       if (observed !== wanted) begin
         sending.wrong_words++;
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -52,8 +52,8 @@
     return superframe * psdm.SF_CYCLES + cycle
 
 
-def run(config, clocks, restarts=()):
-    return psdm.Demapper(config).run(list(clocks), restarts)
+def run(config, clocks):
+    return psdm.Demapper(config).run(list(clocks))
 
 
 # codebooks
@@ -211,99 +211,83 @@
     assert all(word != 0 for word in first.words[4][:complete])
     assert first.words[4][complete:] == [0] * (96 - complete)
     assert first.short == [False] * 4 + [True] + [False] * 3
-    # no RESTART, so the slice stays in its error state
-    assert result.superframes[1].streams[4] == ""
-    assert result.superframes[1].words[4] == [0] * 96
+    # the next start ends the error state
+    assert result.superframes[1].streams[4] == payloads[1][4].stream()
+    assert result.superframes[1].words[4] == psdm.cut_words(payloads[1][4].stream(), 96)
     assert result.superframes[1].streams[3] == payloads[1][3].stream()
-    assert result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": 2, "SUPERFRAMES": 3}
+    assert result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": 1, "SUPERFRAMES": 3}
 
 
-# RESTART
+# error exit
 
 ERROR_SLICE = 3
 ERROR_INJECTION = (((2, ERROR_SLICE), (("no_match", (120, 20)),)),)
 
 
-def restart_run(restarts, injection=ERROR_INJECTION, count=3):
-    config, clocks, payloads = payload_frames(1, psdm.PARITY_RESET, 40, count, 21, injection)
-    result = run(config, clocks, restarts)
-    parsed = [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes]
-    return result, parsed, payloads
-
-
-def test_error_state_holds_without_restart():
-    result, parsed, _ = restart_run([])
-    assert parsed == [True, False, False]
-    assert result.counters["PARSE_ERRORS"] == 1
-    assert result.counters["SHORT_FRAMES"] == 3
-
-
-def test_restart_after_error_resumes_at_next_superframe():
-    result, parsed, payloads = restart_run([(clock_of(2, 180), 1 << ERROR_SLICE)])
-    assert parsed == [True, True, True]
-    assert result.superframes[1].streams[ERROR_SLICE] == payloads[1][ERROR_SLICE].stream()
-    assert result.counters["SHORT_FRAMES"] == 1
-
-
-def test_restart_before_error_in_same_superframe():
-    _, parsed, _ = restart_run([(clock_of(2, 60), 1 << ERROR_SLICE)])
-    assert parsed == [True, True, True]
-
-
-def test_restart_in_later_superframe():
-    _, parsed, _ = restart_run([(clock_of(3, 100), 1 << ERROR_SLICE)])
-    assert parsed == [True, False, True]
-
-
-def test_restart_dropped_by_start_without_error():
-    # written in the superframe before the one with the error
-    injection = (((3, ERROR_SLICE), (("no_match", (120, 20)),)),)
-    _, parsed, _ = restart_run([(clock_of(2, 100), 1 << ERROR_SLICE)], injection)
-    assert parsed == [True, True, False]
-
-
-def test_restart_of_other_slice_has_no_effect():
-    result, parsed, _ = restart_run([(clock_of(2, 180), 0xFF & ~(1 << ERROR_SLICE))])
-    assert parsed == [True, False, False]
-    assert all(stream != "" for stream in result.superframes[2].streams[:ERROR_SLICE])
-
-
-def test_restart_near_start_is_refused():
-    for clock in (clock_of(3, 0) - 16, clock_of(3, 0), clock_of(3, 16), clock_of(2, 0) + 3):
-        with pytest.raises(ValueError):
-            restart_run([(clock, 1 << ERROR_SLICE)])
-    _, parsed, _ = restart_run([(clock_of(3, 0) - 17, 1 << ERROR_SLICE)])
-    assert parsed == [True, True, True]
-    _, parsed, _ = restart_run([(clock_of(3, 17), 1 << ERROR_SLICE)])
-    assert parsed == [True, False, True]
-
-
-LAST_CYCLE_INJECTION = (((2, ERROR_SLICE), (("overrun", 62),)),)
-
-
-def test_error_in_last_cycle_beats_coinciding_start():
-    written = (clock_of(2, 100), 1 << ERROR_SLICE)
-    result, parsed, _ = restart_run([written], LAST_CYCLE_INJECTION)
-    assert [(error.cycle, error.clock) for error in result.parse_errors] == [(255, clock_of(3, 0))]
-    assert parsed == [True, False, False]
-
-    # the coinciding start drops the request, so a new one is needed
-    _, parsed, _ = restart_run([written, (clock_of(3, 100), 1 << ERROR_SLICE)], LAST_CYCLE_INJECTION)
-    assert parsed == [True, False, True]
+def error_run(injection, gap=0, count=3):
+    """An error in superframe 2 of ERROR_SLICE, and gap idle clocks before the alignment cycle of superframe 3."""
+    config, clocks, payloads = payload_frames(1, psdm.PARITY_RESET, 40, count, 21,
+                                              (((2, ERROR_SLICE), (injection,)),))
+    alignment = clock_of(3, 0)
+    clocks = list(clocks[:alignment]) + [psdm.Clock(0, 0, 0)] * gap + list(clocks[alignment:])
+    return run(config, clocks), payloads
 
 
-def test_error_in_last_cycle_before_later_start():
-    config, clocks, _ = payload_frames(1, psdm.PARITY_RESET, 40, 3, 21, LAST_CYCLE_INJECTION)
-    # one clock without sym_valid between payload cycle 255 and the alignment cycle
-    alignment = clock_of(3, 0)
-    clocks = list(clocks[:alignment]) + [psdm.Clock(0, 0, 0)] + list(clocks[alignment:])
-    result = run(config, clocks, [(clock_of(2, 100), 1 << ERROR_SLICE)])
-    assert [superframe.start for superframe in result.superframes] == [clock_of(2, 0), alignment + 1,
-                                                                        clock_of(4, 0) + 1]
-    assert [error.clock for error in result.parse_errors] == [alignment]
-    assert [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes] == [True, True, True]
+@pytest.mark.parametrize("injection, gap", [
+    (("no_match", (1, 0)), 0),
+    (("no_match", (128, 37)), 0),
+    (("no_match", (128, 62)), 0),
+    (("no_match", (254, 63)), 0),
+    (("no_match", (255, 40)), 1),
+    (("overrun", 62), 1),
+    (("overrun", 61), 3),
+])
+def test_error_ends_at_next_start(injection, gap):
+    result, payloads = error_run(injection, gap)
+    cycle = 255 if injection[0] == "overrun" else injection[1][0]
+    [error] = result.parse_errors
+    assert (error.slice, error.cycle) == (ERROR_SLICE, cycle)
+    first, second, third = result.superframes
+    assert first.streams[ERROR_SLICE] == payloads[0][ERROR_SLICE].stream()
+    # the next superframe is parsed whole, word for word
+    stream = payloads[1][ERROR_SLICE].stream()
+    assert len(stream) >= 40 * 256
+    assert second.streams[ERROR_SLICE] == stream
+    assert second.words[ERROR_SLICE] == psdm.cut_words(stream, 40)
+    assert not second.short[ERROR_SLICE]
+    assert third.streams[ERROR_SLICE] == payloads[2][ERROR_SLICE].stream()
+    if cycle == 255:
+        # found in the clock after cycle 255 entered, gap clocks ahead of the start
+        assert second.start - error.clock == gap
+    assert result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": int(first.short[ERROR_SLICE]),
+                               "SUPERFRAMES": 4}
+
+
+@pytest.mark.parametrize("injection", [("no_match", (255, 40)), ("no_match", (255, 59)), ("overrun", 62)])
+def test_coinciding_start_wins_over_error_in_last_cycle(injection):
+    result, payloads = error_run(injection)
+    [error] = result.parse_errors
+    first, second, third = result.superframes
+    assert error.clock == second.start == clock_of(3, 0)
+    assert first.streams[ERROR_SLICE] == payloads[0][ERROR_SLICE].stream()
+    # the error still counts, but the start ends it at once
+    assert second.streams[ERROR_SLICE] == payloads[1][ERROR_SLICE].stream()
+    assert second.words[ERROR_SLICE] == psdm.cut_words(payloads[1][ERROR_SLICE].stream(), 40)
+    assert not second.short[ERROR_SLICE]
+    assert third.streams[ERROR_SLICE] == payloads[2][ERROR_SLICE].stream()
+    assert result.counters == {"PARSE_ERRORS": 1, "SHORT_FRAMES": int(first.short[ERROR_SLICE]),
+                               "SUPERFRAMES": 4}
+
+
+def test_errors_in_consecutive_superframes():
+    injections = (((2, ERROR_SLICE), (("no_match", (128, 20)),)),
+                  ((3, ERROR_SLICE), (("no_match", (50, 5)),)))
+    config, clocks, payloads = payload_frames(1, psdm.PARITY_RESET, 40, 3, 21, injections)
     result = run(config, clocks)
-    assert [superframe.streams[ERROR_SLICE] != "" for superframe in result.superframes] == [True, False, False]
+    assert [(error.slice, error.cycle) for error in result.parse_errors] == [(ERROR_SLICE, 128), (ERROR_SLICE, 50)]
+    streams = [superframe.streams[ERROR_SLICE] for superframe in result.superframes]
+    assert streams == [payloads[number][ERROR_SLICE].stream() for number in range(3)]
+    assert len(streams[1]) == sum(len(bits) for bits in payloads[1][ERROR_SLICE].cycle_bits[:49])
 
 
 def test_resync_clears_error_state():
