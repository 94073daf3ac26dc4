--- a/rtl/ccl_pkg.sv
+++ b/rtl/ccl_pkg.sv
@@ -13,11 +13,11 @@
   localparam int LABEL_BITS  = 10;
   localparam int LAST_LABEL  = 1023;
 
-  // Label store: six labels to a 64-bit word, six 512-word macros
-  localparam int STORE_BANKS        = 6;
-  localparam int STORE_WORDS        = 512;
+  // Label store: six labels to a 64-bit word, three 1024-word macros
+  localparam int STORE_BANKS        = 3;
+  localparam int STORE_WORDS        = 1024;
   localparam int LABELS_PER_WORD    = 6;
-  localparam int STORE_ADDR_BITS    = 9;
+  localparam int STORE_ADDR_BITS    = 10;
 
   // Configuration snapshot, 128 bits, fixed point as the interface specification gives
   typedef struct packed {
--- a/rtl/ccl_label_store.sv
+++ b/rtl/ccl_label_store.sv
@@ -49,11 +49,10 @@
     .gated_clk   (gated_clk)
   );
 
-  // The six banks take their clock from a gate of their own with the same
-  // enable, so that the layout can tap it early in the clock tree: a bank's
-  // read lasts most of a 125 MHz cycle, and the registers of gated_clk must
-  // stay balanced with the rest of the tree. Both gates open in the same
-  // cycles, so the banks see the clock edges that they saw on gated_clk.
+  // The three banks take their clock from a gate of their own with the same
+  // enable, so that the layout can tap it apart from the registers of
+  // gated_clk. Both gates open in the same cycles, so the banks see the
+  // clock edges that they saw on gated_clk.
   logic memory_clk;
 
   ccl_clock_gate u_memory_gate (
@@ -139,6 +138,7 @@
   logic [ADDR_BITS-1:0] memory_address;
   logic [WORD_BITS-1:0] memory_data;
   logic                 memory_last;
+  logic                 read_wait;
   logic                 capture_pending;
   logic [2:0]           capture_bank;
   logic                 capture_last;
@@ -150,7 +150,7 @@
   logic                 current_last;
   logic                 load;
 
-  assign fetch = reading & !fetch_done & !memory_read & !capture_pending & !next_full;
+  assign fetch = reading & !fetch_done & !memory_read & !read_wait & !capture_pending & !next_full;
 
   assign label_valid = current_count != 3'd0;
   assign label_data  = current[LABEL_BITS-1:0];
@@ -161,6 +161,7 @@
       reading         <= 1'b0;
       fetch_word      <= '0;
       fetch_done      <= 1'b0;
+      read_wait       <= 1'b0;
       capture_pending <= 1'b0;
       capture_bank    <= '0;
       capture_last    <= 1'b0;
@@ -184,7 +185,11 @@
         end
       end
 
-      capture_pending <= memory_read;
+      // A 1024-word bank's read takes two cycles: its output is captured
+      // on the second edge after the read, and no bank is enabled between
+      // them, which the constraints' multicycle path on the read relies on.
+      read_wait       <= memory_read;
+      capture_pending <= read_wait;
       if (memory_read) begin
         capture_bank <= memory_bank;
         capture_last <= memory_last;
@@ -247,11 +252,11 @@
 
   always_ff @(posedge address_clk) begin
     if (store_valid && word_full) begin
-      memory_bank    <= write_word[11:ADDR_BITS];
+      memory_bank    <= 3'(write_word[11:ADDR_BITS]);
       memory_address <= write_word[ADDR_BITS-1:0];
       memory_last    <= frame_last;
     end else if (fetch) begin
-      memory_bank    <= fetch_word[11:ADDR_BITS];
+      memory_bank    <= 3'(fetch_word[11:ADDR_BITS]);
       memory_address <= fetch_word[ADDR_BITS-1:0];
       memory_last    <= fetch_word == LAST_WORD;
     end
@@ -285,7 +290,7 @@
     assign selected = memory_bank == 3'(b);
     assign capture  = capture_pending & (capture_bank == 3'(b)) & unit_enable;
 
-    ccl_sram_1p_512x64 u_memory (
+    ccl_sram_1p_1024x64 u_memory (
       .clk  (memory_clk),
       .ren  (memory_read & selected),
       .wen  (memory_write & selected),
--- a/rtl/ccl_sram_1p_1024x64.sv
+++ b/rtl/ccl_sram_1p_1024x64.sv
@@ -0,0 +1,34 @@
+// ============================================================================
+// ccl_sram_1p_1024x64.sv : single-port 1024x64 macro wrapper
+// ============================================================================
+module ccl_sram_1p_1024x64 (
+  input  logic        clk,
+  input  logic        ren,
+  input  logic        wen,
+  input  logic [9:0]  addr,
+  input  logic [63:0] din,
+  output logic [63:0] dout
+);
+
+  // Delay input tied high as the macro's datasheet requires, BIST off, masks on
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (ren | wen),
+    .A_WEN       (wen),
+    .A_REN       (ren),
+    .A_ADDR      (addr),
+    .A_DIN       (din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (dout),
+    .A_BM        ({64{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR ('0),
+    .A_BIST_DIN  ('0),
+    .A_BIST_BM   ('0)
+  );
+
+endmodule
