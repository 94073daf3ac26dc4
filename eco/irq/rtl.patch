--- a/rtl/ccl.sv
+++ b/rtl/ccl.sv
@@ -32,6 +32,7 @@
   output logic        hreadyout,
   output logic [31:0] hrdata,
   output logic        hresp,
+  output logic        irq,
 
   // Test
   input  logic        scan_en,
@@ -124,6 +125,7 @@
     .hreadyout    (hreadyout),
     .hrdata       (hrdata),
     .hresp        (hresp),
+    .irq          (irq),
     .clk          (clk),
     .rst_n        (core_rst_n),
     .cfg          (cfg),
--- a/rtl/ccl_ahb_regs.sv
+++ b/rtl/ccl_ahb_regs.sv
@@ -18,6 +18,7 @@
   output logic              hreadyout,
   output logic [31:0]       hrdata,
   output logic              hresp,
+  output logic              irq,
   output ccl_pkg::config_t  registers,
   output logic              apply,
   input  logic              apply_pending,
@@ -43,6 +44,7 @@
   localparam logic [3:0] FRAME_COUNT = 4'h6;
   localparam logic [3:0] LABELS      = 4'h7;
   localparam logic [3:0] ERRORS      = 4'h8;
+  localparam logic [3:0] IRQ_ENABLE  = 4'h9;
 
   // --------------------------------------------------------------------------
   // Address phase
@@ -231,6 +233,33 @@
   end
 
   // --------------------------------------------------------------------------
+  // Interrupt
+  // --------------------------------------------------------------------------
+  // FRAME_DONE follows the synchronized snapshot arrival, and a set wins
+  // over a clear in the same cycle, as OVERFLOW's does.
+  logic       frame_done;
+  logic       frame_done_clear;
+  logic       frame_done_next;
+  logic [1:0] irq_enable;
+  logic [1:0] irq_enable_next;
+
+  assign frame_done_clear = (write_index == STATUS) & write_select[1] & hwdata[9];
+  assign frame_done_next  = (frame_done & ~frame_done_clear) | snapshot_new;
+  assign irq_enable_next  = ((write_index == IRQ_ENABLE) & write_select[0]) ? hwdata[1:0] : irq_enable;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      frame_done <= 1'b0;
+      irq_enable <= 2'b00;
+      irq        <= 1'b0;
+    end else begin
+      frame_done <= frame_done_next;
+      irq_enable <= irq_enable_next;
+      irq        <= (frame_done & irq_enable[0]) | (overflow & irq_enable[1]);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
   // A read's address phase overlaps the data phase of the write before it,
@@ -241,7 +270,7 @@
     read_value = 32'd0;
     if (mapped) begin
       case (haddr[5:2])
-        STATUS:      read_value = {23'd0, overflow_next, 5'd0,
+        STATUS:      read_value = {22'd0, frame_done_next, overflow_next, 5'd0,
                                    apply_pending | apply, core_configured, core_busy};
         BEAM_H:      read_value = beam_h_next;
         BEAM_V:      read_value = beam_v_next;
@@ -251,6 +280,7 @@
         LABELS:      read_value = {snapshot.overflow, 5'd0, snapshot.classes,
                                    5'd0, snapshot.labels_used};
         ERRORS:      read_value = {16'd0, snapshot.row_end_errors, snapshot.start_errors};
+        IRQ_ENABLE:  read_value = {30'd0, irq_enable_next};
         default:     read_value = 32'd0;
       endcase
     end
--- a/rtl/ccl_bus.sv
+++ b/rtl/ccl_bus.sv
@@ -15,6 +15,7 @@
   output logic              hreadyout,
   output logic [31:0]       hrdata,
   output logic              hresp,
+  output logic              irq,
   input  logic              clk,
   input  logic              rst_n,
   output ccl_pkg::config_t  cfg,
@@ -48,6 +49,7 @@
     .hreadyout       (hreadyout),
     .hrdata          (hrdata),
     .hresp           (hresp),
+    .irq             (irq),
     .registers       (registers),
     .apply           (apply),
     .apply_pending   (apply_pending),
