--- a/model/ccl_model.sv
+++ b/model/ccl_model.sv
@@ -267,4 +267,50 @@
     return res;
   endfunction
 
+  // ------------------------------------------------------------------------
+  // Frame interrupt (release 1.7)
+  // ------------------------------------------------------------------------
+  // Word indices of the registers that the interrupt reads or changes
+  localparam bit [3:0] STATUS_INDEX     = 4'd1;
+  localparam bit [3:0] IRQ_ENABLE_INDEX = 4'd9;
+
+  typedef struct packed {
+    bit       frame_done;
+    bit       overflow;
+    bit [1:0] enable;
+    bit       irq;
+  } irq_state_t;
+
+  // One hclk cycle: a snapshot that arrived at the edge that opened it, and
+  // the write whose data phase it is
+  typedef struct packed {
+    bit       arrived;
+    bit       arrived_overflow;
+    bit       clear_frame_done;
+    bit       clear_overflow;
+    bit       enable_written;
+    bit [1:0] enable_data;
+  } irq_cycle_t;
+
+  function automatic irq_cycle_t irq_write(bit [3:0] index, bit [3:0] lanes, bit [31:0] data);
+    irq_cycle_t c = '0;
+    c.clear_frame_done = index == STATUS_INDEX && lanes[1] && data[9];
+    c.clear_overflow   = index == STATUS_INDEX && lanes[1] && data[8];
+    c.enable_written   = index == IRQ_ENABLE_INDEX && lanes[0];
+    c.enable_data      = data[1:0];
+    return c;
+  endfunction
+
+  // State after the rising edge that closes the cycle. A set wins over a
+  // clear in the same cycle, and irq follows the flags one edge later.
+  function automatic irq_state_t irq_next(irq_state_t s, irq_cycle_t c);
+    irq_state_t n;
+    n.irq        = (s.frame_done && s.enable[0]) || (s.overflow && s.enable[1]);
+    n.frame_done = (s.frame_done && !c.clear_frame_done) || c.arrived;
+    n.overflow   = (s.overflow && !c.clear_overflow) || (c.arrived && c.arrived_overflow);
+    n.enable     = c.enable_written ? c.enable_data : s.enable;
+    return n;
+  endfunction
+
+
 endpackage
