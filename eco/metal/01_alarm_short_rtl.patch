--- a/rtl/top/alarm_outputs.sv
+++ b/rtl/top/alarm_outputs.sv
@@ -5,7 +5,8 @@
   input  logic        status_lof,
   input  logic        status_parse,
   input  logic        status_lost,
-  input  logic [2:0]  alarm_mask,
+  input  logic        status_short,
+  input  logic [3:0]  alarm_mask,
   output logic        alarm_lof,
   output logic        alarm_parse,
   output logic        alarm_lost_word
@@ -20,7 +21,7 @@
     end else begin
       alarm_lof <= status_lof & alarm_mask[0];
       alarm_parse <= status_parse & alarm_mask[1];
-      alarm_lost_word <= status_lost & alarm_mask[2];
+      alarm_lost_word <= (status_lost & alarm_mask[2]) | (status_short & alarm_mask[3]);
     end
   end
 
--- a/rtl/top/demap_top.sv
+++ b/rtl/top/demap_top.sv
@@ -127,7 +127,7 @@
   logic axi_reset;
   logic [3:0] counter_clear;
   logic [4:1] status_clear;
-  logic [2:0] alarm_mask;
+  logic [3:0] alarm_mask;
 
   register_block u_registers (
     .axi_aclk      (axi_aclk),
@@ -497,6 +497,7 @@
     .status_lof      (status_sticky[1]),
     .status_parse    (status_sticky[2]),
     .status_lost     (status_sticky[3]),
+    .status_short    (status_sticky[4]),
     .alarm_mask      (alarm_mask),
     .alarm_lof       (alarm_lof),
     .alarm_parse     (alarm_parse),
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -38,11 +38,11 @@
   output logic                            axi_reset,
   output logic [3:0]                      counter_clear,
   output logic [4:1]                      status_clear,
-  output logic [2:0]                      alarm_mask
+  output logic [3:0]                      alarm_mask
 );
 
   localparam int PARITY_WORDS = 4 * DIMS / 32;
-  localparam logic [31:0] ID_VALUE = 32'h50534D01;
+  localparam logic [31:0] ID_VALUE = 32'h50534D02;
   localparam logic [31:0] PARITY_RESET = 32'hAAAAAAAA;
 
   // register indices (byte address / 4)
@@ -127,7 +127,7 @@
       ctrl_enable <= 1'b0;
       codebook <= '0;
       words <= WORD_COUNT_BITS'(MAX_WORDS);
-      alarm_mask <= 3'b111;
+      alarm_mask <= 4'b0111;
       for (int p = 0; p < PARITY_WORDS; p++) begin
         parity[p] <= PARITY_RESET;
       end
@@ -142,7 +142,7 @@
         words <= write_data[WORD_COUNT_BITS-1:0];
       end
       if (register_index == ALARM_MASK) begin
-        alarm_mask <= write_data[2:0];
+        alarm_mask <= write_data[3:0];
       end
       if (parity_hit) begin
         parity[parity_select] <= write_data;
