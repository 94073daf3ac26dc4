--- a/tb/ccl_bench.sv
+++ b/tb/ccl_bench.sv
@@ -23,6 +23,7 @@
   localparam bit [11:0] FRAME_COUNT = 12'h018;
   localparam bit [11:0] LABELS      = 12'h01C;
   localparam bit [11:0] ERRORS      = 12'h020;
+  localparam bit [11:0] IRQ_ENABLE  = 12'h024;
 
   localparam int  FRAME_CYCLES_LIMIT = 52000;
   localparam int  DRAIN_CYCLES_LIMIT = 100000;
@@ -30,6 +31,18 @@
   localparam int  RST_N_MIN_CYCLES   = 4;
   localparam int  HRESETN_MIN_CYCLES = 4;
 
+  // Interrupt checks. A snapshot copied shortly before hresetn is copied
+  // again after the release if its handshake was still open, which at the
+  // slowest clk that the reset table allows lasts at most four hclk edges.
+  // The bench allows IRQ_REPEAT_EDGES.
+  localparam int  IRQ_REPEAT_EDGES   = 8;
+  // A reset within two receiving cycles of a phase boundary can give either
+  // outcome, so a snapshot may still be copied up to IRQ_LOSS_EDGES hclk
+  // edges after rst_n.
+  localparam int  IRQ_LOSS_EDGES     = 4;
+  localparam int  IRQ_CASES_LIMIT    = 64;
+  localparam int  IRQ_ARRIVAL_CYCLES = 40;
+
   // SRAM accesses of one frame
   localparam int  LINE_READS         = PIXELS - COLUMNS;
   localparam int  LINE_WRITES        = PIXELS;
@@ -42,6 +55,21 @@
     bit        overflow;
   } status_view_t;
 
+  // One state of the bus side that the interrupt checks still allow. shown
+  // is the snapshot that the status registers hold (-1 for reset values),
+  // next the first snapshot not yet copied, and since the hclk edges since
+  // the last copy or reset edge.
+  typedef struct packed {
+    irq_state_t state;
+    bit         arriving;
+    bit         arriving_overflow;
+    bit         repeat_due;
+    int         repeat_index;
+    int         shown;
+    int         next;
+    int         since;
+  } irq_case_t;
+
   class bench;
 
     virtual ccl_bench_if vif;
@@ -139,6 +167,37 @@
     bit           count_preset;
     bit [1:0]     wrap_seen;
 
+    // interrupt: allowed states, the snapshots that the core has sent, and
+    // the bus transfers as the pins show them
+    irq_case_t    irq_cases [$];
+    irq_case_t    irq_kept [$];
+    status_view_t arrivals [$];
+    realtime      arrival_time [$];
+    bit           arrival_optional [$];
+    realtime      arrival_deadline [$];
+    int           irq_cases_max;
+    realtime      edge_time;
+    bit           edge_in_reset;
+    bit           irq_in_reset;
+    bit           irq_last;
+    longint       hclk_edges;
+    int           irq_high_edges;
+    int           irq_rises;
+    longint       irq_rise_edge;
+    bit [31:0]    count_seen;
+    longint       count_change_edge;
+    int           irq_turn;
+    int           reset_turn;
+    bit           phase_taken;
+    bit           phase_write;
+    bit           phase_mapped;
+    bit [3:0]     phase_index;
+    bit [3:0]     phase_lanes;
+    bit           data_write;
+    bit [3:0]     data_index;
+    bit [3:0]     data_lanes;
+    bit [31:0]    data_value;
+
     // ------------------------------------------------------------------------
     // Reporting
     // ------------------------------------------------------------------------
@@ -155,6 +214,8 @@
 
     task finish_run();
       $display("[%s] %0d frames checked, %0d errors", test_name, frames_checked, errors);
+      $display("[%s] irq rose %0d times and was high in %0d of %0d hclk cycles, %0d snapshots sent, at most %0d states open",
+               test_name, irq_rises, irq_high_edges, hclk_edges, arrivals.size(), irq_cases_max);
       if (drain_frames > 0) $display("FIGURE drain_cycles %0d", drain_cycles_max);
       if (measure_frame_cycles) $display("FIGURE frame_cycles %0d", frame_cycles_max);
       if (errors == 0) $display("BENCH PASS");
@@ -259,6 +320,10 @@
       frames_checked++;
       j.frame_number = core_frames;
       unconfirmed = j;
+      arrivals.push_back(view_of(j));
+      arrival_time.push_back($realtime);
+      arrival_optional.push_back(0);
+      arrival_deadline.push_back(0);
 
       forbidden_hit = -1;
       best = 0;
@@ -610,10 +675,21 @@
         unconfirmed = null;
       end
       count_start = 0;
+      // a snapshot that the bus side has not copied yet may be lost
+      foreach (arrival_optional[k])
+        if (!arrival_optional[k]) begin
+          arrival_optional[k] = 1;
+          arrival_deadline[k] = $realtime + IRQ_LOSS_EDGES * hclk_period;
+        end
     endtask
 
     task release_rst_n();
       vif.rst_n = 1'b1;
+      if (vif.hresetn) begin
+        @(posedge vif.hclk);
+        wait_ns(hclk_drive);
+        irq_reset_access(0);
+      end
     endtask
 
     task pulse_rst_n(int cycles = RST_N_MIN_CYCLES);
@@ -646,7 +722,7 @@
     task release_hresetn();
       @(posedge vif.hclk);
       wait_ns(hclk_drive);
-      vif.hresetn = 1'b1;
+      irq_reset_access(1);
     endtask
 
     // The first rising edge that leaves the reset at least its length
@@ -659,7 +735,7 @@
 
     task end_hresetn(int cycles = HRESETN_MIN_CYCLES);
       wait_hresetn_length(cycles);
-      vif.hresetn = 1'b1;
+      irq_reset_access(1);
     endtask
 
     task pulse_hresetn(int cycles = HRESETN_MIN_CYCLES);
@@ -728,6 +804,7 @@
           4'd1: begin
             value = {23'd0, overflow_flag, 5'd0, expect_pending == 1, expect_configured == 1, expect_busy == 1};
             mask[8] = overflow_known;
+            mask[9] = 0;
             mask[2] = expect_pending >= 0;
             mask[1] = expect_configured >= 0;
             mask[0] = expect_busy >= 0;
@@ -736,6 +813,7 @@
           4'd3: value = reg_beam_v;
           4'd4: value = reg_strong;
           4'd5: value = reg_weak;
+          4'd9: mask = 32'hFFFF_FFFC;
           4'd6, 4'd7, 4'd8: begin
             if (status_options.size() == 1 && !status_unchecked) begin
               status_view_t v = status_options[0];
@@ -851,12 +929,16 @@
     endtask
 
     // The status snapshot of a finished frame reaches FRAME_COUNT, LABELS and ERRORS
-    task check_frame_status(frame_job j);
+    task check_frame_status(frame_job j, bit turn_irq = 1);
       status_view_t v = view_of(j);
       bit [31:0]    data;
       int           polls = 0;
       bus_op        ops [$];
 
+      if (turn_irq) begin
+        hclk_wait(1);
+        irq_frame_turn();
+      end
       hclk_wait(40);
       status_unchecked = 1;
       do begin
@@ -920,6 +1002,381 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Interrupt
+    // ------------------------------------------------------------------------
+    // The pins do not show when a snapshot arrives, so the checks keep every
+    // state of the bus side that irq, STATUS, IRQ_ENABLE and FRAME_COUNT have
+    // allowed so far, and let each hclk edge copy the next snapshot or not.
+    // A read of FRAME_COUNT then pins the arrival down.
+    function string irq_text(irq_case_t c);
+      return $sformatf("FRAME_DONE %b, OVERFLOW %b, IRQ_ENABLE %b", c.state.frame_done,
+                       c.state.overflow, c.state.enable);
+    endfunction
+
+    function bit [31:0] shown_count(irq_case_t c);
+      if (c.shown < 0) return 32'd0;
+      return arrivals[c.shown].frame_count;
+    endfunction
+
+    function void keep_case(irq_case_t c);
+      foreach (irq_kept[k])
+        if (irq_kept[k] == c) return;
+      irq_kept.push_back(c);
+    endfunction
+
+    function string count_options();
+      string text = "";
+      bit [31:0] counts [$];
+      foreach (irq_cases[k]) begin
+        bit [31:0] count = shown_count(irq_cases[k]);
+        bit        listed = 0;
+        foreach (counts[m]) if (counts[m] == count) listed = 1;
+        if (!listed) begin
+          counts.push_back(count);
+          text = {text, $sformatf(" %h", count)};
+        end
+      end
+      return text;
+    endfunction
+
+    task irq_reset_edge();
+      irq_case_t c;
+      if (vif.irq !== 1'b0) fail($sformatf("irq %b with hresetn asserted, at %t", vif.irq, edge_time));
+      irq_last = 0;
+      if (irq_in_reset) return;
+      irq_in_reset = 1;
+      irq_kept.delete();
+      foreach (irq_cases[k]) begin
+        c = irq_cases[k];
+        if (c.shown >= 0 && c.since <= IRQ_REPEAT_EDGES) begin
+          c.repeat_due = 1;
+          c.repeat_index = c.shown;
+        end
+        c.state = '0;
+        c.arriving = 0;
+        c.arriving_overflow = 0;
+        c.shown = -1;
+        c.since = 0;
+        keep_case(c);
+      end
+      irq_cases = irq_kept;
+    endtask
+
+    // One rising edge of hclk, checked at the falling edge after it
+    task irq_edge();
+      irq_case_t  c;
+      irq_case_t  earlier;
+      irq_cycle_t cycle_in;
+      bit         read_taken;
+      bit         observed;
+      bit [31:0]  rdata = vif.hrdata;
+
+      hclk_edges++;
+      read_taken = phase_taken && !phase_write && phase_mapped;
+      if (edge_in_reset || !vif.hresetn) begin
+        irq_reset_edge();
+        phase_taken = 0;
+        return;
+      end
+      irq_in_reset = 0;
+      cycle_in = data_write ? irq_write(data_index, data_lanes, data_value) : '0;
+
+      // FRAME_COUNT shows the snapshot held before this edge
+      if (read_taken && phase_index == 4'd6) begin
+        irq_kept.delete();
+        foreach (irq_cases[k])
+          if (shown_count(irq_cases[k]) == rdata) keep_case(irq_cases[k]);
+        if (irq_kept.size() == 0)
+          fail($sformatf("FRAME_COUNT %h at %t fits no arrival that irq and STATUS allowed (allowed:%s)",
+                         rdata, edge_time, count_options()));
+        else irq_cases = irq_kept;
+        if (rdata != count_seen) count_change_edge = hclk_edges;
+        count_seen = rdata;
+      end
+
+      earlier = irq_cases[0];
+      irq_kept.delete();
+      foreach (irq_cases[k]) begin
+        c = irq_cases[k];
+        cycle_in.arrived = c.arriving;
+        cycle_in.arrived_overflow = c.arriving_overflow;
+        c.state = irq_next(c.state, cycle_in);
+        keep_case(c);
+      end
+      irq_cases = irq_kept;
+
+      // irq itself
+      observed = vif.irq;
+      if ($isunknown(vif.irq)) begin
+        fail($sformatf("irq %b at the hclk edge of %t", vif.irq, edge_time));
+        observed = !irq_cases[0].state.irq;
+      end
+      irq_kept.delete();
+      foreach (irq_cases[k])
+        if (irq_cases[k].state.irq == observed) keep_case(irq_cases[k]);
+      if (irq_kept.size() == 0) begin
+        string change = irq_last ? (observed ? "stayed high" : "fell") : (observed ? "rose" : "stayed low");
+        fail($sformatf("irq %s at the hclk edge of %t, expected %s (%s before the edge)", change, edge_time,
+                       observed ? "low" : "high", irq_text(earlier)));
+        foreach (irq_cases[k]) irq_cases[k].state.irq = observed;
+      end else irq_cases = irq_kept;
+      if (observed) irq_high_edges++;
+      if (observed && !irq_last) begin
+        irq_rises++;
+        irq_rise_edge = hclk_edges;
+      end
+      irq_last = observed;
+
+      // STATUS and IRQ_ENABLE read what this edge leaves behind
+      if (read_taken && phase_index == 4'd1) begin
+        irq_kept.delete();
+        foreach (irq_cases[k])
+          if (irq_cases[k].state.frame_done == rdata[9] && irq_cases[k].state.overflow == rdata[8])
+            keep_case(irq_cases[k]);
+        if (irq_kept.size() == 0) begin
+          fail($sformatf("STATUS %h at %t: FRAME_DONE %b and OVERFLOW %b, expected %b and %b", rdata, edge_time,
+                         rdata[9], rdata[8], irq_cases[0].state.frame_done, irq_cases[0].state.overflow));
+          foreach (irq_cases[k]) {irq_cases[k].state.frame_done, irq_cases[k].state.overflow} = rdata[9:8];
+        end else irq_cases = irq_kept;
+      end
+      if (read_taken && phase_index == 4'd9) begin
+        irq_kept.delete();
+        foreach (irq_cases[k])
+          if (irq_cases[k].state.enable == rdata[1:0]) keep_case(irq_cases[k]);
+        if (irq_kept.size() == 0) begin
+          fail($sformatf("IRQ_ENABLE %h at %t, expected %b", rdata, edge_time, irq_cases[0].state.enable));
+          foreach (irq_cases[k]) irq_cases[k].state.enable = rdata[1:0];
+        end else irq_cases = irq_kept;
+      end
+
+      // The next snapshot may be copied at this edge, or an optional one
+      // skipped, or after hresetn the last one copied again
+      irq_kept.delete();
+      foreach (irq_cases[k]) begin
+        irq_case_t n;
+        c = irq_cases[k];
+        while (c.next < arrivals.size() && arrival_optional[c.next] && arrival_deadline[c.next] < edge_time)
+          c.next++;
+        n = c;
+        n.arriving = 0;
+        if (n.since <= IRQ_REPEAT_EDGES) n.since++;
+        else begin
+          n.repeat_due = 0;
+          n.repeat_index = 0;
+        end
+        keep_case(n);
+        for (int a = c.next; a < arrivals.size(); a++) begin
+          if (arrival_time[a] >= edge_time) break;
+          if (arrival_optional[a] && arrival_deadline[a] < edge_time) continue;
+          n = c;
+          n.arriving = 1;
+          n.arriving_overflow = arrivals[a].overflow;
+          n.shown = a;
+          n.next = a + 1;
+          n.since = 0;
+          n.repeat_due = 0;
+          n.repeat_index = 0;
+          keep_case(n);
+          if (!arrival_optional[a]) break;
+        end
+        if (c.repeat_due) begin
+          n = c;
+          n.arriving = 1;
+          n.arriving_overflow = arrivals[c.repeat_index].overflow;
+          n.shown = c.repeat_index;
+          n.since = 0;
+          n.repeat_due = 0;
+          n.repeat_index = 0;
+          keep_case(n);
+        end
+      end
+      irq_cases = irq_kept;
+      if (irq_cases.size() > irq_cases_max) irq_cases_max = irq_cases.size();
+      if (irq_cases.size() > IRQ_CASES_LIMIT) begin
+        fail($sformatf("%0d interrupt states open at %t", irq_cases.size(), edge_time));
+        irq_cases = irq_cases[0:IRQ_CASES_LIMIT - 1];
+      end
+    endtask
+
+    // Transfers as the pins show them: the data phase that the next edge
+    // closes, and the address phase that it takes
+    task irq_sample_bus();
+      data_write = phase_taken && phase_write && phase_mapped;
+      data_index = phase_index;
+      data_lanes = phase_lanes;
+      data_value = vif.hwdata;
+      phase_taken = vif.hsel === 1'b1 && vif.hready === 1'b1 && vif.htrans[1] === 1'b1;
+      phase_write = vif.hwrite;
+      phase_mapped = vif.haddr[11:6] == 0;
+      phase_index = vif.haddr[5:2];
+      phase_lanes = lanes(vif.haddr, vif.hsize);
+    endtask
+
+    task run_irq_watch();
+      irq_case_t start = '0;
+      start.shown = -1;
+      irq_cases.delete();
+      irq_cases.push_back(start);
+      irq_in_reset = 1;
+      fork
+        forever begin
+          @(posedge vif.hclk);
+          edge_time = $realtime;
+          edge_in_reset = !vif.hresetn;
+          @(negedge vif.hclk);
+          irq_edge();
+          irq_sample_bus();
+        end
+      join_none
+    endtask
+
+    // A read and a write of IRQ_ENABLE and of STATUS from the first hclk
+    // cycle after a reset ends, in an order that turns with every reset
+    task irq_reset_access(bit release_reset);
+      bus_op     ops [$];
+      bit [31:0] enable = (reset_turn % 4 == 3) ? 32'h2 : (reset_turn % 2 == 1) ? 32'h1 : 32'h3;
+
+      case (reset_turn % 4)
+        0: begin
+          ops.push_back(make_op(IRQ_ENABLE, 1'b1, enable));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+          ops.push_back(make_op(STATUS, 1'b1, 32'h0000_0200));
+          ops.push_back(make_op(STATUS, 1'b0));
+        end
+        1: begin
+          ops.push_back(make_op(STATUS, 1'b0));
+          ops.push_back(make_op(12'h005, 1'b1, 32'h0000_0200, 3'd0));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b1, enable, 3'd0));
+        end
+        2: begin
+          ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b1, enable | 32'hFFFF_FFFC));
+          ops.push_back(make_op(STATUS, 1'b0));
+          ops.push_back(make_op(STATUS, 1'b1, 32'hFFFF_FCFF));
+        end
+        default: begin
+          ops.push_back(make_op(STATUS, 1'b1, 32'h0000_0200));
+          ops.push_back(make_op(STATUS, 1'b0));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b1, enable));
+          ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+        end
+      endcase
+      reset_turn++;
+      bus_run(ops, release_reset);
+    endtask
+
+    // Each frame's snapshot meets the next enable of the turn, with
+    // FRAME_DONE cleared before it arrives
+    task irq_frame_turn();
+      bit [31:0] enables [4] = '{32'h1, 32'h3, 32'h0, 32'h2};
+      bus_op     ops [$];
+      ops.push_back(make_op(STATUS, 1'b1, 32'h0000_0200));
+      ops.push_back(make_op(IRQ_ENABLE, 1'b1, enables[irq_turn % 4]));
+      ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+      irq_turn++;
+      bus_run(ops);
+    endtask
+
+    // irq keeps its value to the end of the write's data phase and takes
+    // the new one at the edge after
+    task irq_write_check(bit [11:0] addr, bit [31:0] data, bit [2:0] size, bit old_value, bit new_value,
+                         string what);
+      bus_write(addr, data, size);
+      if (vif.irq !== old_value)
+        fail($sformatf("irq %b at the end of the data phase of %s, expected %b", vif.irq, what, old_value));
+      hclk_wait(1);
+      if (vif.irq !== new_value)
+        fail($sformatf("irq %b one hclk cycle after %s, expected %b", vif.irq, what, new_value));
+    endtask
+
+    task irq_prepare(bit [31:0] enable);
+      bus_op ops [$];
+      ops.push_back(make_op(IRQ_ENABLE, 1'b1, enable));
+      ops.push_back(make_op(STATUS, 1'b1, 32'h0000_0200));
+      bus_run(ops);
+    endtask
+
+    // Transfers in every hclk cycle from just after the frame's last label,
+    // which must see the snapshot arrive
+    task irq_around_arrival(frame_job j, bus_op ops [$], string what);
+      status_view_t v = view_of(j);
+      hclk_wait(1);
+      status_unchecked = 1;
+      bus_run(ops);
+      status_unchecked = 0;
+      if (ops[0].rdata == v.frame_count)
+        fail($sformatf("%s: the snapshot of %s arrived before the first transfer", what, j.describe()));
+      else if (ops[$].rdata != v.frame_count)
+        fail($sformatf("%s: the snapshot of %s had not arrived after %0d transfers", what, j.describe(),
+                       ops.size()));
+    endtask
+
+    // FRAME_DONE cleared in every cycle around the arrival. The set wins in
+    // its own cycle, so irq is high for exactly one cycle.
+    task irq_set_and_clear(frame_job j);
+      bus_op ops [$];
+      int    high_before;
+
+      irq_prepare(32'h1);
+      queue_job(j);
+      wait_job(j);
+      if (j.state != JOB_DONE) return;
+      ops.push_back(make_op(FRAME_COUNT, 1'b0));
+      repeat (IRQ_ARRIVAL_CYCLES) ops.push_back(make_op(STATUS, 1'b1, 32'h0000_0200));
+      ops.push_back(make_op(FRAME_COUNT, 1'b0));
+      high_before = irq_high_edges;
+      irq_around_arrival(j, ops, "set and clear in one cycle");
+      if (irq_high_edges - high_before != 1)
+        fail($sformatf("set and clear in one cycle: irq high for %0d hclk cycles, expected 1",
+                       irq_high_edges - high_before));
+      check_frame_status(j, 0);
+    endtask
+
+    // FRAME_COUNT read in every cycle pins the arrival to one edge, and irq
+    // rises one edge after the first read that returns the snapshot
+    task irq_polled_arrival(frame_job j, bit [31:0] enable);
+      bus_op ops [$];
+      int    rises_before;
+
+      irq_prepare(enable);
+      queue_job(j);
+      wait_job(j);
+      if (j.state != JOB_DONE) return;
+      repeat (IRQ_ARRIVAL_CYCLES) ops.push_back(make_op(FRAME_COUNT, 1'b0));
+      rises_before = irq_rises;
+      irq_around_arrival(j, ops, "polled arrival");
+      if (enable[0] && irq_rises - rises_before != 1)
+        fail($sformatf("polled arrival: irq rose %0d times, expected once", irq_rises - rises_before));
+      else if (enable[0] && irq_rise_edge != count_change_edge + 1)
+        fail($sformatf("polled arrival: irq rose %0d hclk edges after the first read of the snapshot, expected 1",
+                       irq_rise_edge - count_change_edge));
+      check_frame_status(j, 0);
+    endtask
+
+    // An event that waits with its enable off raises irq one edge after the
+    // enable's data phase, and a clear or a disabling write lowers it so
+    task irq_pending_enable(frame_job j);
+      bus_op ops [$];
+
+      irq_prepare(32'h0);
+      queue_job(j);
+      wait_job(j);
+      if (j.state != JOB_DONE) return;
+      check_frame_status(j, 0);
+      if (vif.irq !== 1'b0) fail("irq high with FRAME_DONE pending and IRQ_ENABLE 00");
+      irq_write_check(IRQ_ENABLE, 32'h1, 3'd2, 1'b0, 1'b1, "IRQ_ENABLE 01 with FRAME_DONE pending");
+      irq_write_check(IRQ_ENABLE, 32'h2, 3'd2, 1'b1, 1'b0, "IRQ_ENABLE 10 with FRAME_DONE pending");
+      irq_write_check(12'h024, 32'hFFFF_FF03, 3'd0, 1'b0, 1'b1, "a byte write of IRQ_ENABLE 11");
+      irq_write_check(STATUS, 32'hFFFF_FCFF, 3'd2, 1'b1, 1'b1, "a STATUS write with bits 8 and 9 clear");
+      irq_write_check(12'h006, 32'h0002_0000, 3'd0, 1'b1, 1'b1, "a STATUS byte write to lane 2");
+      irq_write_check(12'h005, 32'h0000_0200, 3'd0, 1'b1, 1'b0, "the byte write that clears FRAME_DONE");
+      ops.push_back(make_op(STATUS, 1'b0));
+      ops.push_back(make_op(IRQ_ENABLE, 1'b0));
+      bus_run(ops);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Both resets and the reset-value snapshot at the start of every run
     // ------------------------------------------------------------------------
     task power_up();
@@ -958,6 +1415,7 @@
       ops.push_back(make_op(FRAME_COUNT, 1'b0));
       ops.push_back(make_op(LABELS, 1'b0));
       ops.push_back(make_op(ERRORS, 1'b0));
+      ops.push_back(make_op(IRQ_ENABLE, 1'b0));
       bus_run(ops);
       read_status(status, 0, 1, 0);
     endtask
@@ -1037,7 +1495,12 @@
       foreach (jobs[k]) begin
         check_scene_quality(jobs[k]);
         ready_per_mille = (k % 2 == 1) ? 600 : 1000;
-        run_job(jobs[k]);
+        case (k)
+          1:       irq_set_and_clear(jobs[k]);
+          2:       irq_polled_arrival(jobs[k], 32'h3);
+          3:       irq_pending_enable(jobs[k]);
+          default: run_job(jobs[k]);
+        endcase
       end
     endtask
 
@@ -1059,6 +1522,13 @@
       j = new_job(exhaustion_scene(scene_random, 0), CONFIG_SPEC_RESET, "reset values");
       if (!j.candidate[0].overflow) fail("exhaustion scene does not run out of labels");
       run_job(j);
+
+      // OVERFLOW reaches irq through enable bit 1 alone
+      bus_write(IRQ_ENABLE, 32'h0);
+      bus_write(STATUS, 32'h0000_0200);
+      hclk_wait(2);
+      irq_write_check(IRQ_ENABLE, 32'h1, 3'd2, 1'b0, 1'b0, "IRQ_ENABLE 01 with OVERFLOW set");
+      irq_write_check(IRQ_ENABLE, 32'h2, 3'd2, 1'b0, 1'b1, "IRQ_ENABLE 10 with OVERFLOW set");
       read_status(status, 0, 1, 0);
       if (!status[8]) fail("OVERFLOW not set after a frame that ran out of labels");
       bus_write(STATUS, 32'h0000_00FF);
@@ -1066,6 +1536,7 @@
       bus_write(STATUS, 32'h0000_0100, 3'd1);
       read_status(status, 0, 1, 0);
       if (status[8]) fail("OVERFLOW not cleared by writing 1");
+      if (vif.irq !== 1'b0) fail("irq high after OVERFLOW was cleared with IRQ_ENABLE 10");
 
       // again under set B, cleared by a byte write to lane 1
       program_set(CONFIG_B);
@@ -1775,6 +2246,19 @@
       expect_busy = -1;
       expect_configured = -1;
       expect_pending = -1;
+      edge_in_reset = 1;
+      irq_last = 0;
+      hclk_edges = 0;
+      irq_high_edges = 0;
+      irq_rises = 0;
+      irq_cases_max = 1;
+      irq_rise_edge = 0;
+      count_seen = 0;
+      count_change_edge = 0;
+      irq_turn = 0;
+      reset_turn = 0;
+      phase_taken = 0;
+      data_write = 0;
 
       $timeformat(-9, 1, " ns", 12);
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1795,6 +2279,7 @@
 
       run_watchdog();
       run_core_side();
+      run_irq_watch();
       power_up();
       if ($test$plusargs("watch_srams")) find_watches();
       else note("SRAM port checks off, without +watch_srams");
--- a/tb/ccl_bench_if.sv
+++ b/tb/ccl_bench_if.sv
@@ -28,6 +28,7 @@
   logic        hreadyout;
   logic [31:0] hrdata;
   logic        hresp;
+  logic        irq;
   logic        scan_en;
   logic        test_mode;
   logic [7:0]  scan_in;
--- a/tb/ccl_tb.sv
+++ b/tb/ccl_tb.sv
@@ -32,6 +32,7 @@
     .hreadyout       (port.hreadyout),
     .hrdata          (port.hrdata),
     .hresp           (port.hresp),
+    .irq             (port.irq),
     .scan_en         (port.scan_en),
     .test_mode       (port.test_mode),
     .scan_in         (port.scan_in),
