--- a/tb/ccl_watch.sv
+++ b/tb/ccl_watch.sv
@@ -14,6 +14,11 @@
   int     enrolled = 0;
   int     refused = 0;
 
+  // Label store read monitor, whose faults the bench reports
+  int     read_watches = 0;
+  longint reads = 0;
+  string  read_faults [$];
+
   function automatic int enrol(string where);
     int id = enrolled;
     if (id >= SLOTS) begin
--- a/tb/ccl_bench.sv
+++ b/tb/ccl_bench.sv
@@ -154,6 +154,11 @@
     endtask
 
     task finish_run();
+      if (watching) begin
+        while (read_faults.size() > 0) fail(read_faults.pop_front());
+        if (frames_checked > 0 && reads == 0) fail("label store read monitor saw no read");
+        note($sformatf("%0d label store reads checked", reads));
+      end
       $display("[%s] %0d frames checked, %0d errors", test_name, frames_checked, errors);
       if (drain_frames > 0) $display("FIGURE drain_cycles %0d", drain_cycles_max);
       if (measure_frame_cycles) $display("FIGURE frame_cycles %0d", frame_cycles_max);
@@ -458,12 +463,14 @@
       int earlier_errors = errors;
 
       if (refused > 0) fail($sformatf("%0d SRAM port monitors found no slot", refused));
-      find_watch(all_ports, "port_", "_watch", 12);
+      // two ports on each of the other three macros
+      find_watch(all_ports, "port_", "_watch", 6 + STORE_BANKS);
       find_watch(range_reads, "range_line", "port_a_watch", 1);
       find_watch(range_writes, "range_line", "port_b_watch", 1);
       find_watch(line_reads, "label_line", "port_a_watch", 1);
       find_watch(line_writes, "label_line", "port_b_watch", 1);
-      find_watch(store_ports, "label_store", "port_a_watch", 6);
+      find_watch(store_ports, "label_store", "port_a_watch", STORE_BANKS);
+      if (read_watches != 1) fail($sformatf("%0d label store read monitors, expected 1", read_watches));
       if (errors != earlier_errors) begin
         for (int id = 0; id < enrolled; id++) $display("monitor %0d: %s", id, path[id]);
         return;
@@ -475,13 +482,14 @@
       end
       rest_due = 0;
       watching = 1;
-      note($sformatf("%0d SRAM port monitors", enrolled));
+      note($sformatf("%0d SRAM port monitors, %0d on the label store", enrolled, store_ports.size()));
     endtask
 
     // Between frames no port may be enabled, and the label store's gated
     // clock, which also clocks its SRAMs, may not rise. Events are counted
     // at the rising edge after a sample that saw no frame in the block.
     task check_rest();
+      while (read_faults.size() > 0) fail(read_faults.pop_front());
       foreach (all_ports[k]) begin
         int id = all_ports[k];
         if (rest_due && enabled[id] != rest_enabled[id])
--- a/tb/ccl_read_watch.sv
+++ b/tb/ccl_read_watch.sv
@@ -0,0 +1,60 @@
+// ============================================================================
+// ccl_read_watch.sv : monitors of the 1024-word label store banks
+// ============================================================================
+`timescale 1ns/1ps
+
+// ----------------------------------------------------------------------------
+// Two-cycle bank read
+// ----------------------------------------------------------------------------
+// The constraints give a bank's read two cycles and keep its hold on the
+// launching edge. After a read at clk edge N no bank may be enabled at edge
+// N+1, and the read bank's capture register must load at edge N+2 and at no
+// other edge. Pins are sampled at the falling edge, as the bench samples its
+// own, so that the zero-delay clock gates cannot race the monitor.
+module ccl_read_watch (
+  input wire clock,
+  input wire reset_n
+);
+
+  localparam int BANKS = ccl_pkg::STORE_BANKS;
+
+  wire [BANKS-1:0] enable;
+  wire [BANKS-1:0] read;
+  wire [BANKS-1:0] capture;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_pins
+    assign enable[b]  = ccl_label_store.g_bank[b].u_memory.u_macro.A_MEN;
+    assign read[b]    = ccl_label_store.g_bank[b].u_memory.u_macro.A_REN;
+    assign capture[b] = ccl_label_store.g_bank[b].capture;
+  end
+
+  bit [BANKS-1:0] last_read;
+  bit [BANKS-1:0] earlier_read;
+
+  initial ccl_watch::read_watches++;
+
+  // A reset drops the reads in flight
+  always @(negedge clock) begin
+    if (reset_n !== 1'b1) begin
+      last_read = '0;
+      earlier_read = '0;
+    end else begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (last_read != '0 && enable[b] !== 1'b0)
+          ccl_watch::read_faults.push_back($sformatf("label store bank %0d enabled one cycle after a read", b));
+        if (earlier_read[b] && capture[b] !== 1'b1)
+          ccl_watch::read_faults.push_back($sformatf("label store bank %0d not captured two cycles after its read", b));
+        if (!earlier_read[b] && capture[b] !== 1'b0)
+          ccl_watch::read_faults.push_back($sformatf("label store bank %0d captured with no read two cycles before", b));
+      end
+      earlier_read = last_read;
+      last_read = enable & read;
+      if (last_read != '0) ccl_watch::reads++;
+    end
+  end
+
+endmodule
+
+// The sign-off bench leaves these out, because they reach inside the design
+bind RM_IHPSG13_1P_1024x64_c2_bm_bist ccl_port_watch port_a_watch (.clock(A_CLK), .enable(A_MEN));
+bind ccl_label_store ccl_read_watch read_watch (.clock(clk), .reset_n(rst_n));
