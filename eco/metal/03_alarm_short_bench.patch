--- a/tb/demap_tb.sv
+++ b/tb/demap_tb.sv
@@ -167,13 +167,14 @@
   logic [2:0] expected_alarm = 3'b000;
   int alarm_changed [3];
   int alarm_latency [3];
+  bit alarm_wrong [3];
 
   // register model
   bit shadow_enable = 0;
   int shadow_codebook = 0;
   int shadow_words = MAX_WORDS;
   logic [255:0] shadow_parity = {8{PARITY_RESET}};
-  logic [2:0] shadow_mask = 3'b111;
+  logic [3:0] shadow_mask = 4'b0111;
   int enable_change_clock = -1000;
   bit enable_pending = 0;
   int enable_settle_clock = -1000;
@@ -211,6 +212,7 @@
     for (int i = 0; i < 3; i++) begin
       alarm_changed[i] = 0;
       alarm_latency[i] = EVENT_ALARM_LATENCY;
+      alarm_wrong[i] = 0;
     end
     for (int t = 0; t < TIMELINE_SIZE; t++)
       reset_timeline[t] = 1'b0;
@@ -220,7 +222,9 @@
 
   function automatic void update_alarms(int latency);
     logic [2:0] wanted;
-    wanted = {sticky[STATUS_LOST], sticky[STATUS_PARSE], sticky[STATUS_LOF]} & shadow_mask;
+    wanted[0] = sticky[STATUS_LOF] & shadow_mask[0];
+    wanted[1] = sticky[STATUS_PARSE] & shadow_mask[1];
+    wanted[2] = (sticky[STATUS_LOST] & shadow_mask[2]) | (sticky[STATUS_SHORT] & shadow_mask[3]);
     for (int i = 0; i < 3; i++)
       if (wanted[i] != expected_alarm[i]) begin
         alarm_changed[i] = cycle;
@@ -252,6 +256,12 @@
     update_alarms(latency);
   endfunction
 
+  // STATUS.SHORT may be set before the bench knows of the short superframe,
+  // so alarm_lost_word is not judged low while that can be the case.
+  function automatic bit short_alarm_open();
+    return shadow_mask[3] && !sticky[STATUS_SHORT] && (sb.short_status_unknown || !sb.short_exact());
+  endfunction
+
   function automatic void check_alarms();
     string alarm_names [3];
     logic [2:0] seen;
@@ -259,12 +269,19 @@
     if (!alarm_checking)
       return;
     seen = {alarm_lost_word, alarm_parse, alarm_lof};
+
+    // A wrong alarm is reported once until it is right again, so that the
+    // run's later errors still print.
     for (int i = 0; i < 3; i++) begin
-      if (i == 2 && !lost_known)
-        continue;
-      if (cycle - alarm_changed[i] > alarm_latency[i] && seen[i] !== expected_alarm[i])
-        fail($sformatf("%s is %b, expected %b since clock %0d", alarm_names[i],
-                       seen[i], expected_alarm[i], alarm_changed[i]));
+      bit judged;
+      judged = !(i == 2 && (!lost_known || (expected_alarm[2] == 1'b0 && short_alarm_open())));
+      if (judged && cycle - alarm_changed[i] > alarm_latency[i] && seen[i] !== expected_alarm[i]) begin
+        if (!alarm_wrong[i])
+          fail($sformatf("%s is %b, expected %b since clock %0d", alarm_names[i],
+                         seen[i], expected_alarm[i], alarm_changed[i]));
+        alarm_wrong[i] = 1;
+      end else
+        alarm_wrong[i] = 0;
     end
   endfunction
 
@@ -303,7 +320,7 @@
     shadow_codebook = 0;
     shadow_words = MAX_WORDS;
     shadow_parity = {8{PARITY_RESET}};
-    shadow_mask = 3'b111;
+    shadow_mask = 4'b0111;
     write_resp_expected.delete();
     write_enable_change.delete();
     read_resp_expected.delete();
@@ -349,7 +366,7 @@
             sb.short_status_cleared();
         end
         REG_ALARM_MASK: begin
-          shadow_mask = data[2:0];
+          shadow_mask = data[3:0];
           update_alarms(WRITE_ALARM_LATENCY);
         end
         REG_PARSE_ERRORS: sb.parse_errors = 0;
@@ -385,7 +402,7 @@
         REG_WORDS: data = 32'(shadow_words);
         REG_RESTART: data = '0;
         REG_STATUS: mask = 32'hFFFF_FFE0;
-        REG_ALARM_MASK: data = {29'd0, shadow_mask};
+        REG_ALARM_MASK: data = {28'd0, shadow_mask};
         REG_PARSE_ERRORS, REG_LOST_WORDS, REG_SHORT_FRAMES, REG_SUPERFRAMES: mask = 32'hFFFF_0000;
         default: resp = RESP_SLVERR;
       endcase
@@ -746,6 +763,18 @@
       fail($sformatf("STATUS reads %h, expected %h on bits %h", data, wanted, judged));
   endtask
 
+  // alarm_lost_word once the model's last change is older than its latency
+  task automatic expect_lost_word_alarm(logic wanted, string situation);
+    while (cycle - alarm_changed[2] <= alarm_latency[2])
+      @(posedge clk);
+    if (expected_alarm[2] !== wanted)
+      fail($sformatf("bench: the model expects alarm_lost_word %b %s", expected_alarm[2], situation));
+    if (wanted == 1'b0 && short_alarm_open())
+      fail($sformatf("bench test construction: STATUS.SHORT not known %s", situation));
+    if (alarm_lost_word !== wanted)
+      fail($sformatf("alarm_lost_word is %b %s, expected %b", alarm_lost_word, situation, wanted));
+  endtask
+
   task automatic check_counters(bit lost_zero);
     logic [31:0] data;
     reg_read(REG_PARSE_ERRORS, data);
@@ -931,7 +960,7 @@
     default_permille = 500;
     parity = parity_pattern(40, 40, 40, 40);
     configure(2, 90, parity);
-    reg_write_expect(REG_ALARM_MASK, 3, RESP_OKAY);
+    reg_write_expect(REG_ALARM_MASK, 32'hB, RESP_OKAY);
     plan_for(2).set_error(5, ERROR_NO_MATCH, 80, 10);
     enable(1);
     start_traffic();
@@ -940,6 +969,7 @@
     check_status();
     if (!sticky[STATUS_PARSE] || !sticky[STATUS_SHORT])
       fail("bench: PARSE and SHORT should be set before the core reset");
+    expect_lost_word_alarm(1'b1, "with STATUS.SHORT set, STATUS.LOST clear and ALARM_MASK 0xB");
 
     // core reset while superframe 3 leaves
     core_reset_level = 1'b0;
@@ -957,7 +987,7 @@
     reg_expect(REG_WORDS, 32'd90);
     for (int k = 0; k < 8; k++)
       reg_expect(REG_PARITY + 12'(4 * k), parity[32*k +: 32]);
-    reg_expect(REG_ALARM_MASK, 32'd3);
+    reg_expect(REG_ALARM_MASK, 32'hB);
     reg_expect(REG_PARSE_ERRORS, 32'd0);
     reg_expect(REG_LOST_WORDS, 32'd0);
     reg_expect(REG_SHORT_FRAMES, 32'd0);
@@ -984,7 +1014,7 @@
     default_permille = 500;
     parity = parity_pattern(40, 40, 40, 40);
     configure(2, 90, parity);
-    reg_write_expect(REG_ALARM_MASK, 6, RESP_OKAY);
+    reg_write_expect(REG_ALARM_MASK, 32'hE, RESP_OKAY);
     plan_for(2).set_error(3, ERROR_NO_MATCH, 60, 20);
     enable(1);
     start_traffic();
@@ -992,6 +1022,7 @@
     reg_write_expect(REG_RESTART, 32'h08, RESP_OKAY);
     wait_frame(4, 120);
     check_status();
+    expect_lost_word_alarm(1'b1, "with STATUS.SHORT set, STATUS.LOST clear and ALARM_MASK 0xE");
 
     // AXI reset while superframe 3 leaves, with a write waiting through it
     u_axi.set_reset(1'b0);
@@ -1035,6 +1066,14 @@
       fail($sformatf("first superframe after re-enable is %0d, expected %0d", sent, index));
     check_status();
     check_counters(1);
+
+    // ALARM_MASK bit 3 back to 0 at an AXI reset
+    reg_write_expect(REG_ALARM_MASK, 32'hF, RESP_OKAY);
+    reg_expect(REG_ALARM_MASK, 32'hF);
+    u_axi.set_reset(1'b0);
+    u_axi.wait_edges(4);
+    u_axi.set_reset(1'b1);
+    reg_expect(REG_ALARM_MASK, 32'h7);
   endtask
 
   task automatic run_gaps();
@@ -1166,6 +1205,17 @@
     wait_clocks(WRITE_ALARM_LATENCY + 2);
     if (alarm_lost_word !== 1'b1)
       fail("alarm_lost_word low with its mask bit set");
+
+    // STATUS.LOST alone, so ALARM_MASK bit 3 must not raise the alarm
+    reg_write_expect(REG_STATUS, 32'h10, RESP_OKAY);
+    reg_write_expect(REG_ALARM_MASK, 32'hB, RESP_OKAY);
+    wait_clocks(WRITE_ALARM_LATENCY + 2);
+    check_status();
+    expect_lost_word_alarm(1'b0, "with STATUS.LOST set, STATUS.SHORT clear and ALARM_MASK 0xB");
+    reg_write_expect(REG_ALARM_MASK, 32'hF, RESP_OKAY);
+    wait_clocks(WRITE_ALARM_LATENCY + 2);
+    expect_lost_word_alarm(1'b1, "with STATUS.LOST set, STATUS.SHORT clear and ALARM_MASK 0xF");
+    reg_write_expect(REG_ALARM_MASK, 7, RESP_OKAY);
     reg_write_expect(REG_STATUS, 32'h8, RESP_OKAY);
     wait_clocks(WRITE_ALARM_LATENCY + 2);
     check_status();
@@ -1673,12 +1723,18 @@
       reg_write_expect(REG_PARITY + 12'(4 * k), data, RESP_OKAY);
       reg_expect(REG_PARITY + 12'(4 * k), data);
     end
-    for (int mask = 0; mask < 8; mask++) begin
+    for (int mask = 0; mask < 16; mask++) begin
       reg_write_expect(REG_ALARM_MASK, mask, RESP_OKAY);
       reg_expect(REG_ALARM_MASK, mask);
-      reg_write_expect(REG_ALARM_MASK, ({$urandom} & 32'hFFFF_FFF8) | mask, RESP_OKAY);
+      reg_write_expect(REG_ALARM_MASK, ({$urandom} & 32'hFFFF_FFF0) | mask, RESP_OKAY);
       reg_expect(REG_ALARM_MASK, mask);
     end
+    reg_write_expect(REG_ALARM_MASK, 32'h0000_0008, RESP_OKAY);
+    reg_expect(REG_ALARM_MASK, 32'h8);
+    reg_write_expect(REG_ALARM_MASK, 32'hFFFF_FFF7, RESP_OKAY);
+    reg_expect(REG_ALARM_MASK, 32'h7);
+    reg_write_expect(REG_ALARM_MASK, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_ALARM_MASK, 32'hF);
     reg_write_expect(REG_CTRL, 32'hFFFF_FFFE, RESP_OKAY);
     reg_expect(REG_CTRL, 0);
     reg_write_expect(REG_CTRL, 32'hFFFF_FFFF, RESP_OKAY);
@@ -1724,7 +1780,7 @@
     reg_expect(REG_WORDS, 96);
     for (int k = 0; k < 8; k++)
       reg_expect(REG_PARITY + 12'(4 * k), parity[32*k +: 32]);
-    reg_write_expect(REG_ALARM_MASK, 7, RESP_OKAY);
+    reg_write_expect(REG_ALARM_MASK, 32'hB, RESP_OKAY);
 
     // traffic: a parse error, short superframes, then loss of carrier
     default_permille = 500;
@@ -1744,12 +1800,13 @@
     check_status();
     reg_expect(REG_STATUS, 32'h16);
     check_counters(1);
+    expect_lost_word_alarm(1'b1, "after short superframes with STATUS.LOST clear and ALARM_MASK 0xB");
 
-    // alarm mask, one bit at a time
-    for (int mask = 0; mask < 8; mask++) begin
+    // alarm mask, one bit at a time, with SHORT set and LOST clear
+    for (int mask = 0; mask < 16; mask++) begin
       reg_write_expect(REG_ALARM_MASK, mask, RESP_OKAY);
       wait_clocks(WRITE_ALARM_LATENCY + 2);
-      if (alarm_lof !== mask[0] || alarm_parse !== mask[1] || alarm_lost_word !== 1'b0)
+      if (alarm_lof !== mask[0] || alarm_parse !== mask[1] || alarm_lost_word !== mask[3])
         fail($sformatf("alarms %b%b%b with mask %0d", alarm_lost_word, alarm_parse, alarm_lof, mask));
     end
 
@@ -1760,10 +1817,11 @@
     reg_expect(REG_STATUS, 32'h14);
     reg_write_expect(REG_STATUS, 32'h0000_0004, RESP_OKAY);
     reg_expect(REG_STATUS, 32'h10);
+    expect_lost_word_alarm(1'b1, "with STATUS.SHORT alone set and ALARM_MASK 0xF");
     reg_write_expect(REG_STATUS, 32'h0000_0010, RESP_OKAY);
     reg_expect(REG_STATUS, 32'h00);
     wait_clocks(WRITE_ALARM_LATENCY + 2);
-    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0)
+    if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0 || alarm_lost_word !== 1'b0)
       fail("alarms high after STATUS was cleared");
 
     // counters cleared by a write
@@ -2163,7 +2221,9 @@
   // of A, and then for two edges from A+31 and from A+32. The reset stops
   // the datapath as a disable does and clears the counters and sticky bits,
   // so once the words of n would have left SHORT_FRAMES must read 0 and
-  // STATUS 0x01 (LOCKED alone), with every alarm low. CODEBOOK and WORDS are
+  // STATUS 0x01 (LOCKED alone), with every alarm low. ALARM_MASK is written
+  // as 0xF right after the reset, so a short superframe counted in error
+  // would raise alarm_lost_word through STATUS.SHORT. CODEBOOK and WORDS are
   // then written again and ENABLE set before the next start, whose
   // superframe is the next trial's n. A clock without sym_valid after the
   // reset moves the next A to the phase with more offsets left.
@@ -2236,7 +2296,7 @@
 
       codebook = (t + 1) % CODEBOOKS;
       words = ((t + 1) / CODEBOOKS % 2 == 0) ? 30 : 40;
-      reg_write_expect(REG_ALARM_MASK, 32'h7, RESP_OKAY);
+      reg_write_expect(REG_ALARM_MASK, 32'hF, RESP_OKAY);
       reg_write_expect(REG_CODEBOOK, codebook, RESP_OKAY);
       reg_write_expect(REG_WORDS, words, RESP_OKAY);
       while (cycle < a + RESET_READ_AFTER)
@@ -2251,6 +2311,7 @@
       if (alarm_lof !== 1'b0 || alarm_parse !== 1'b0 || alarm_lost_word !== 1'b0)
         fail($sformatf("AXI reset from A+%0d: alarms %b%b%b, expected all low", offset, alarm_lost_word, alarm_parse,
                        alarm_lof));
+      expect_lost_word_alarm(1'b0, $sformatf("after the AXI reset from A+%0d with ALARM_MASK 0xF", offset));
       enable(1);
       if (enable_settle_clock >= next_alignment())
         fail($sformatf("bench test construction: ENABLE may act until clock %0d, the alignment cycle enters at clock %0d",
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -46,7 +46,7 @@
   localparam logic [11:0] REG_SHORT_FRAMES = 12'h024;
   localparam logic [11:0] REG_SUPERFRAMES = 12'h028;
   localparam logic [11:0] REG_PARITY = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h50534D01;
+  localparam logic [31:0] ID_VALUE = 32'h50534D02;
   localparam logic [31:0] PARITY_RESET = 32'hAAAAAAAA;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
