diff --git a/rtl/slice/demap_slice.sv b/rtl/slice/demap_slice.sv
index b89a84c..5c4d8e7 100644
--- a/rtl/slice/demap_slice.sv
+++ b/rtl/slice/demap_slice.sv
@@ -20,7 +20,11 @@ module demap_slice
   input  logic [1:0]                   cfg_codebook,
   input  logic [WORD_COUNT_BITS-1:0]   cfg_words,
   input  logic [4*DIMS-1:0]            cfg_parity,
+  // Parse errors end at the next superframe start on their own, so this pin
+  // has no load. It stays to keep the slice's pins.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                         cfg_restart,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   input  logic                         rd_sf_start,
   input  logic                         rd_half,
@@ -53,7 +57,6 @@ module demap_slice
   logic [1:0]                 cfg_codebook_q;
   logic [WORD_COUNT_BITS-1:0] cfg_words_q;
   logic [4*DIMS-1:0]          cfg_parity_q;
-  logic                       cfg_restart_q;
   logic                       rd_sf_start_q;
   logic                       rd_half_q;
   logic                       rd_pop_q;
@@ -104,14 +107,12 @@ module demap_slice
       sym_active_q <= 1'b0;
       sym_valid_q <= 1'b0;
       sym_sf_start_q <= 1'b0;
-      cfg_restart_q <= 1'b0;
       rd_sf_start_q <= 1'b0;
       rd_pop_q <= 1'b0;
     end else begin
       sym_active_q <= sym_active;
       sym_valid_q <= sym_valid;
       sym_sf_start_q <= sym_sf_start;
-      cfg_restart_q <= cfg_restart;
       rd_sf_start_q <= rd_sf_start;
       rd_pop_q <= rd_pop;
     end
@@ -140,7 +141,6 @@ module demap_slice
     .cfg_codebook (cfg_codebook_q),
     .cfg_words    (cfg_words_q),
     .cfg_parity   (cfg_parity_q),
-    .restart      (cfg_restart_q),
     .word_valid   (word_valid),
     .word_data    (word_data),
     .word_index   (word_index),
diff --git a/rtl/slice/parse_carry.sv b/rtl/slice/parse_carry.sv
index b637e09..6d7fb78 100644
--- a/rtl/slice/parse_carry.sv
+++ b/rtl/slice/parse_carry.sv
@@ -3,14 +3,14 @@
 // the error state. Each decoded cycle moves it on by one lookup in the table of
 // the start resolver, and the same register picks that cycle's group entries
 // for compaction. A superframe start, travelling in the slot of its alignment
-// cycle, restarts the carry after the cycle that shares its slot.
+// cycle, restarts the carry after the cycle that shares its slot and ends the
+// error state.
 module parse_carry
   import demap_pkg::DIMS, demap_pkg::LONGEST;
 (
   input  logic clk,
   input  logic rst_n,
   input  logic in_active,
-  input  logic restart,
   input  logic table_valid,
   input  logic table_start,
   input  logic table_half,
@@ -50,27 +50,10 @@ module parse_carry
   logic [ENTRY_BITS-1:0] entry;
   logic [1:0] quarter;
   logic error_state;
-  logic armed;
   logic cycle_error;
-  logic exit_armed;
 
   assign cycle_error = table_valid & ~error_state & exit_error_table[entry];
 
-  // Error exit. A restart arms the exit until the next superframe start,
-  // whether it comes before or after the error, and a restart in the clock of
-  // a start takes effect at that start, since the start clears the arm. An
-  // error found in the cycle that shares its slot with the start is set all
-  // the same, so it wins.
-  assign exit_armed = table_start & (armed | restart);
-
-  always_ff @(posedge clk) begin
-    if (!rst_n || !in_active) begin
-      armed <= 1'b0;
-    end else begin
-      armed <= ~table_start & (armed | restart);
-    end
-  end
-
   // carry
   always_ff @(posedge clk) begin
     if (!rst_n || !in_active) begin
@@ -85,7 +68,10 @@ module parse_carry
         entry <= exit_offset_table[entry];
         quarter <= quarter + 2'd1;
       end
-      error_state <= cycle_error | (error_state & ~exit_armed);
+      // The cycle that shares its slot with the start is the last one of the old
+      // superframe. An error found there is still counted, but the start wins, so
+      // the new superframe is parsed from a clean carry.
+      error_state <= ~table_start & (cycle_error | error_state);
     end
   end
 
diff --git a/rtl/slice/slice_datapath.sv b/rtl/slice/slice_datapath.sv
index 7d171ac..5a3cb29 100644
--- a/rtl/slice/slice_datapath.sv
+++ b/rtl/slice/slice_datapath.sv
@@ -17,7 +17,6 @@ module slice_datapath
   input  logic [1:0] cfg_codebook,
   input  logic [WORD_COUNT_BITS-1:0] cfg_words,
   input  logic [4*DIMS-1:0] cfg_parity,
-  input  logic restart,
   output logic word_valid,
   output logic [WORD_BITS-1:0] word_data,
   output logic [WORD_COUNT_BITS-1:0] word_index,
@@ -157,7 +156,6 @@ module slice_datapath
     .clk(clk),
     .rst_n(rst_n),
     .in_active(in_active),
-    .restart(restart),
     .table_valid(table_valid),
     .table_start(table_start),
     .table_half(table_half),
