// ============================================================================
// ccl_bench.sv : stimulus, checks and runs of the testbench
// ============================================================================
`timescale 1ns/1ps

package ccl_bench;

  import ccl_pkg::*;
  import ccl_model::*;
  import ccl_scenes::*;
  import ccl_jobs::*;
  import ccl_watch::*;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam bit [11:0] CONTROL     = 12'h000;
  localparam bit [11:0] STATUS      = 12'h004;
  localparam bit [11:0] BEAM_H      = 12'h008;
  localparam bit [11:0] BEAM_V      = 12'h00C;
  localparam bit [11:0] STRONG      = 12'h010;
  localparam bit [11:0] WEAK        = 12'h014;
  localparam bit [11:0] FRAME_COUNT = 12'h018;
  localparam bit [11:0] LABELS      = 12'h01C;
  localparam bit [11:0] ERRORS      = 12'h020;

  localparam int  FRAME_CYCLES_LIMIT = 52000;
  localparam int  DRAIN_CYCLES_LIMIT = 100000;
  localparam int  STALL_LIMIT        = 400000;
  localparam int  RST_N_MIN_CYCLES   = 4;
  localparam int  HRESETN_MIN_CYCLES = 4;

  // SRAM accesses of one frame
  localparam int  LINE_READS         = PIXELS - COLUMNS;
  localparam int  LINE_WRITES        = PIXELS;
  localparam int  STORE_ACCESSES     = 2 * 2731;

  typedef struct {
    bit [31:0] frame_count;
    bit [31:0] labels;
    bit [31:0] errors;
    bit        overflow;
  } status_view_t;

  class bench;

    virtual ccl_bench_if vif;

    function new(virtual ccl_bench_if vif);
      this.vif = vif;
    endfunction

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string        test_name;
    int unsigned  seed;
    real          clk_period;
    real          hclk_period;
    real          hclk_phase;
    real          clk_drive;
    real          hclk_drive;
    real          time_limit_ns;
    random_source scene_random;
    random_source bench_random;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    int       errors;
    bit       armed;
    int       epoch;
    longint   cycle;
    longint   last_progress;
    int       next_job_id;
    int       frames_checked;
    int       core_frames;
    int       ready_per_mille;
    int       ready_burst;
    frame_job source_queue [$];
    frame_job active_source;
    frame_job label_queue [$];

    // values sampled at the falling edge, committed after the rising edge
    int        sampled_epoch;
    bit        sampled_rng_fire;
    bit        sampled_lbl_fire;
    bit        sampled_rng_wait;
    bit        sampled_stall;
    bit [17:0] sampled_label;
    bit        sampled_ready_low;
    bit        stall_pending;
    bit [17:0] stall_label;

    // With 6 edge multipliers a pixel takes two cycles, and rng_ready is low
    // in the cycle after each accepted one. The runner gives the count.
    int        edge_multipliers;
    bit        cadence_low;

    // SRAM ports
    bit       watching;
    int       all_ports [$];
    int       range_reads [$];
    int       range_writes [$];
    int       line_reads [$];
    int       line_writes [$];
    int       store_ports [$];
    longint   rest_enabled [SLOTS];
    longint   rest_edges [SLOTS];
    bit       rest_due;
    longint   frame_start [SLOTS];

    // figures
    int       frame_cycles_max;
    int       drain_cycles_max;
    int       drain_frames;
    bit       measure_frame_cycles;

    // bus-side shadow
    bit [31:0] reg_beam_h;
    bit [31:0] reg_beam_v;
    bit [31:0] reg_strong;
    bit [31:0] reg_weak;
    config_t   applied;
    int        apply_count;
    bit        overflow_flag;
    bit        overflow_known;
    int        expect_busy;
    int        expect_configured;
    int        expect_pending;

    status_view_t status_options [$];
    frame_job     unconfirmed;
    bit           status_unchecked;
    realtime      hresetn_asserted_at;

    // frame counter preset by the wrap run of tb/run.sh
    bit [15:0]    count_start;
    bit           count_preset;
    bit [1:0]     wrap_seen;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    task fail(string message);
      errors++;
      if (errors <= 60) $display("ERROR %t [%s] %s", $realtime, test_name, message);
      if (errors == 60) $display("ERROR further errors are counted only");
      if (errors >= 5000) finish_run();
    endtask

    task note(string message);
      $display("%t [%s] %s", $realtime, test_name, message);
    endtask

    task finish_run();
      $display("[%s] %0d frames checked, %0d errors", test_name, frames_checked, errors);
      if (drain_frames > 0) $display("FIGURE drain_cycles %0d", drain_cycles_max);
      if (measure_frame_cycles) $display("FIGURE frame_cycles %0d", frame_cycles_max);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // ------------------------------------------------------------------------
    // Waits and watchdog
    // ------------------------------------------------------------------------
    // Every delay is built from constant steps, because a delay computed at
    // run time anywhere in the bench makes Verilator 5.046 mis-schedule the
    // design (its bus reads return 0).
    task wait_ns(real ns);
      int steps = int'(ns * 100.0);
      if (steps == 200) begin
        #2;
        return;
      end
      if (steps == 300) begin
        #3;
        return;
      end
      while (steps >= 1000) begin #10; steps -= 1000; end
      while (steps >= 100) begin #1; steps -= 100; end
      while (steps >= 10) begin #0.1; steps -= 10; end
      while (steps > 0) begin #0.01; steps--; end
    endtask

    task run_watchdog();
      fork
        begin
          while ($realtime < time_limit_ns) #1000;
          fail($sformatf("watchdog: run still going at %0.0f ns", time_limit_ns));
          finish_run();
        end
      join_none
    endtask

    // ------------------------------------------------------------------------
    // Core side: range source, label sink and stream checks
    // ------------------------------------------------------------------------
    // Inputs change a fifth of a period after the rising edge and outputs are
    // sampled at the falling edge, so zero-delay gated clocks inside the
    // design cannot race the bench.
    task core_sample();
      sampled_epoch = epoch;
      sampled_rng_fire = 0;
      sampled_lbl_fire = 0;
      sampled_rng_wait = 0;
      sampled_stall = 0;
      sampled_ready_low = !vif.lbl_ready;
      if (!armed) return;
      if (watching) check_rest();

      if (!vif.rst_n) begin
        if (vif.rng_ready !== 1'b0) fail("rng_ready not low while rst_n is asserted");
        if (vif.lbl_valid !== 1'b0) fail("lbl_valid not low while rst_n is asserted");
        return;
      end

      if ($isunknown(vif.rng_ready) || $isunknown(vif.lbl_valid)) begin
        fail($sformatf("unknown stream handshake: rng_ready %b lbl_valid %b", vif.rng_ready, vif.lbl_valid));
        return;
      end

      if (vif.lbl_valid && $isunknown({vif.lbl_data, vif.lbl_frame_start, vif.lbl_row_end}))
        fail($sformatf("unknown bits on a valid label: %h %b %b", vif.lbl_data, vif.lbl_frame_start, vif.lbl_row_end));

      if (stall_pending) begin
        if (!vif.lbl_valid)
          fail("lbl_valid withdrawn while lbl_ready was low");
        else if ({vif.lbl_data, vif.lbl_frame_start, vif.lbl_row_end} !== stall_label)
          fail($sformatf("label changed while stalled: %h/%b/%b held %h/%b/%b",
                         vif.lbl_data, vif.lbl_frame_start, vif.lbl_row_end,
                         stall_label[17:2], stall_label[1], stall_label[0]));
      end

      if (vif.lbl_valid && label_queue.size() == 0)
        fail("label offered with no frame in the block");
      if (vif.lbl_valid && label_queue.size() > 0 && label_queue[0].state == JOB_PASS_ONE)
        fail($sformatf("label offered before the last pixel of %s (%0d pixels taken)", label_queue[0].describe(), label_queue[0].next_pixel));
      if (vif.rng_ready && label_queue.size() > 0 && label_queue[0].state == JOB_DRAIN)
        fail($sformatf("rng_ready high while %s drains", label_queue[0].describe()));

      sampled_rng_fire = vif.rng_valid && vif.rng_ready;
      sampled_rng_wait = vif.rng_valid && !vif.rng_ready;
      sampled_lbl_fire = vif.lbl_valid && vif.lbl_ready;
      sampled_stall = vif.lbl_valid && !vif.lbl_ready;
      sampled_label = {vif.lbl_data, vif.lbl_frame_start, vif.lbl_row_end};
    endtask

    task finish_job(frame_job j);
      int    forbidden_hit;
      int    best;
      result r;

      j.state = JOB_DONE;
      j.done_cycle = cycle;
      void'(label_queue.pop_front());
      core_frames++;
      frames_checked++;
      j.frame_number = core_frames;
      unconfirmed = j;

      forbidden_hit = -1;
      best = 0;
      for (int c = 0; c < j.candidates; c++) begin
        if (j.mismatch_count[c] == 0) begin
          if (j.forbidden[c]) forbidden_hit = c;
          else if (j.matched < 0) j.matched = c;
        end
        if (j.mismatch_count[c] < j.mismatch_count[best]) best = c;
      end

      j.nearest = best;
      if (j.matched < 0) begin
        if (forbidden_hit >= 0)
          fail($sformatf("%s is labelled with the forbidden set '%s'", j.describe(),
                         j.candidate_name[forbidden_hit]));
        else begin
          fail($sformatf("%s: %0d labels differ from the model (nearest set '%s', %s)",
                         j.describe(), j.mismatch_count[best], j.candidate_name[best],
                         config_text(j.candidate[best].cfg)));
          for (int m = 0; m < KEPT_MISMATCHES && m < j.mismatch_count[best]; m++)
            $display("MISMATCH [%s] %s %s", test_name, j.describe(), j.mismatch_text[best][m]);
        end
      end

      check_accesses(j);

      if (j.stall_free && j.stall_cycles > 0)
        fail($sformatf("%s: rng_ready low in %0d cycles before pixel 16,383, with no upper label to follow",
                       j.describe(), j.stall_cycles));

      r = j.expected();
      if (!j.ready_low_drain) begin
        int drain = int'(j.done_cycle - j.last_pixel_cycle);
        drain_frames++;
        if (drain > drain_cycles_max) drain_cycles_max = drain;
        if (drain > DRAIN_CYCLES_LIMIT)
          fail($sformatf("%s drain_cycles %0d above %0d", j.describe(), drain, DRAIN_CYCLES_LIMIT));
      end
      if (measure_frame_cycles && !j.ready_low_frame && !j.source_paused) begin
        int total = int'(j.done_cycle - j.first_cycle);
        if (total > frame_cycles_max) frame_cycles_max = total;
        if (total > FRAME_CYCLES_LIMIT)
          fail($sformatf("%s frame_cycles %0d above %0d", j.describe(), total, FRAME_CYCLES_LIMIT));
      end
      note($sformatf("%s done: set '%s', labels %0d, classes %0d, overflow %0d, errors %0d/%0d, chain %0d/%0d, pass one %0d, drain %0d",
                     j.describe(), (j.matched >= 0) ? j.candidate_name[j.matched] : "none",
                     r.labels_used, r.classes, r.overflow, r.start_errors, r.row_end_errors,
                     r.longest_chain, r.chain_steps,
                     int'(j.last_pixel_cycle - j.first_cycle), int'(j.done_cycle - j.last_pixel_cycle)));
    endtask

    task core_commit();
      bit reset_seen;

      reset_seen = (sampled_epoch != epoch) || !vif.rst_n;
      if (!armed || reset_seen) begin
        stall_pending = 0;
        cadence_low = 0;
        return;
      end

      // Offered pixels that wait inside pass one. Pixel 16,383 is left out:
      // the block holds it back a couple of cycles in every frame, so that
      // the drain starts at a fixed point.
      if (active_source != null)
        if (sampled_rng_wait && !cadence_low && active_source.state == JOB_PASS_ONE
            && active_source.next_pixel < PIXELS - 1)
          active_source.stall_cycles++;
      cadence_low = sampled_rng_fire && edge_multipliers == 6;

      if (sampled_rng_fire) begin
        frame_job j;
        j = active_source;
        if (j == null) fail("range word taken with none offered");
        else begin
        if (j.next_pixel == 0) begin
          for (int id = 0; id < enrolled; id++) frame_start[id] = enabled[id];
          j.state = JOB_PASS_ONE;
          j.first_cycle = cycle;
          label_queue.push_back(j);
        end
        j.next_pixel++;
        last_progress = cycle;
        if (j.next_pixel == PIXELS) begin
          j.state = JOB_DRAIN;
          j.last_pixel_cycle = cycle;
          active_source = null;
        end
        end
      end

      if (sampled_lbl_fire && label_queue.size() > 0 && label_queue[0].state == JOB_DRAIN) begin
        frame_job j = label_queue[0];
        int       pixel = j.labels_seen;
        bit       start_expected = (pixel == 0);
        bit       end_expected = (pixel % COLUMNS) == COLUMNS - 1;
        if (sampled_label[1] != start_expected || sampled_label[0] != end_expected)
          fail($sformatf("%s pixel %0d: lbl_frame_start %b lbl_row_end %b, expected %b %b",
                         j.describe(), pixel, sampled_label[1], sampled_label[0],
                         start_expected, end_expected));
        if (sampled_label[17:12] != 0)
          fail($sformatf("%s pixel %0d: lbl_data %h has bits 15:10 set",
                         j.describe(), pixel, sampled_label[17:2]));
        j.compare(pixel, sampled_label[17:2]);
        j.labels_seen++;
        last_progress = cycle;
        if (j.labels_seen == PIXELS) finish_job(j);
      end

      if (sampled_ready_low)
        foreach (label_queue[k]) begin
          label_queue[k].ready_low_frame = 1;
          if (label_queue[k].state == JOB_DRAIN) label_queue[k].ready_low_drain = 1;
        end

      stall_pending = sampled_stall;
      stall_label = sampled_label;
    endtask

    task core_drive();
      bit hold;
      bit offer;
      bit busy;

      if (!armed || !vif.rst_n) begin
        vif.rng_valid = 1'b0;
        vif.lbl_ready = 1'b0;
        return;
      end

      // source holds an offered word until it is taken
      hold = vif.rng_valid && !(sampled_rng_fire && sampled_epoch == epoch);
      if (!hold) begin
        // Null tests stay out of && and || here and below, because Verilator
        // 5.046 evaluates both sides of such an expression and can misread it.
        if (active_source == null)
          if (source_queue.size() > 0) begin
            active_source = source_queue.pop_front();
            last_progress = cycle;
          end
        offer = 0;
        if (active_source != null) begin
          offer = !bench_random.per_mille(active_source.gap_per_mille);
          if (active_source.pause_pixel.size() > 0)
            if (active_source.pause_pixel[0] == active_source.next_pixel) begin
              offer = 0;
              active_source.pause_cycles[0]--;
              if (active_source.pause_cycles[0] <= 0) begin
                void'(active_source.pause_pixel.pop_front());
                void'(active_source.pause_cycles.pop_front());
              end
            end
        end
        if (offer) begin
          vif.rng_valid = 1'b1;
          vif.rng_data = active_source.input_scene.word[active_source.next_pixel];
        end else begin
          if (active_source != null)
            if (active_source.next_pixel > 0) active_source.source_paused = 1;
          vif.rng_valid = 1'b0;
          vif.rng_data = bench_random.next();
        end
      end

      // sink with random back-pressure and occasional long stalls
      if (ready_burst > 0) begin
        ready_burst--;
        vif.lbl_ready = 1'b0;
      end else if (ready_per_mille < 1000 && bench_random.per_mille(2)) begin
        ready_burst = bench_random.between(20, 400);
        vif.lbl_ready = 1'b0;
      end else
        vif.lbl_ready = bench_random.per_mille(ready_per_mille);

      busy = label_queue.size() > 0;
      if (active_source != null) busy = 1;
      if (busy && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no stream progress for %0d cycles", STALL_LIMIT));
        finish_run();
      end
    endtask

    // ------------------------------------------------------------------------
    // SRAM enables and the label store's clock gate
    // ------------------------------------------------------------------------
    // Each name must match exactly the expected number of monitors, so that
    // a netlist whose macros were renamed or lost fails instead of passing.
    task find_watch(output int found [$], input string part1, input string part2, input int expected);
      ccl_watch::find(found, part1, part2);
      if (found.size() != expected)
        fail($sformatf("%0d SRAM port monitors match '%s' and '%s', expected %0d",
                       found.size(), part1, part2, expected));
    endtask

    task find_watches();
      int earlier_errors = errors;

      if (refused > 0) fail($sformatf("%0d SRAM port monitors found no slot", refused));
      find_watch(all_ports, "port_", "_watch", 12);
      find_watch(range_reads, "range_line", "port_a_watch", 1);
      find_watch(range_writes, "range_line", "port_b_watch", 1);
      find_watch(line_reads, "label_line", "port_a_watch", 1);
      find_watch(line_writes, "label_line", "port_b_watch", 1);
      find_watch(store_ports, "label_store", "port_a_watch", 6);
      if (errors != earlier_errors) begin
        for (int id = 0; id < enrolled; id++) $display("monitor %0d: %s", id, path[id]);
        return;
      end

      for (int id = 0; id < enrolled; id++) begin
        rest_enabled[id] = enabled[id];
        rest_edges[id] = edges[id];
      end
      rest_due = 0;
      watching = 1;
      note($sformatf("%0d SRAM port monitors", enrolled));
    endtask

    // Between frames no port may be enabled, and the label store's gated
    // clock, which also clocks its SRAMs, may not rise. Events are counted
    // at the rising edge after a sample that saw no frame in the block.
    task check_rest();
      foreach (all_ports[k]) begin
        int id = all_ports[k];
        if (rest_due && enabled[id] != rest_enabled[id])
          fail($sformatf("%s enabled with no frame in the block", path[id]));
        rest_enabled[id] = enabled[id];
      end
      foreach (store_ports[k]) begin
        int id = store_ports[k];
        if (rest_due && edges[id] != rest_edges[id])
          fail($sformatf("%s clocked with no frame in the block", path[id]));
        rest_edges[id] = edges[id];
      end
      rest_due = label_queue.size() == 0;
    endtask

    function longint frame_accesses(int ids [$]);
      longint total = 0;
      foreach (ids[k]) total += enabled[ids[k]] - frame_start[ids[k]];
      return total;
    endfunction

    task check_access(frame_job j, string what, int ids [$], int expected);
      longint seen = frame_accesses(ids);
      if (seen != expected) fail($sformatf("%s: %0d %s, expected %0d", j.describe(), seen, what, expected));
    endtask

    task check_accesses(frame_job j);
      if (!watching) return;
      check_access(j, "range line reads", range_reads, LINE_READS);
      check_access(j, "range line writes", range_writes, LINE_WRITES);
      check_access(j, "label line reads", line_reads, LINE_READS);
      check_access(j, "label line writes", line_writes, LINE_WRITES);
      check_access(j, "label store accesses", store_ports, STORE_ACCESSES);
    endtask

    task run_core_side();
      fork
        forever begin
          @(negedge vif.clk);
          core_sample();
          @(posedge vif.clk);
          cycle++;
          wait_ns(clk_drive);
          core_commit();
          core_drive();
        end
      join_none
    endtask

    // ------------------------------------------------------------------------
    // Frame jobs
    // ------------------------------------------------------------------------
    function frame_job new_job(scene s, config_t cfg, string name, int gap_per_mille = 0);
      frame_job j = new(next_job_id, s);
      next_job_id++;
      j.add(cfg, name);
      j.gap_per_mille = gap_per_mille;
      return j;
    endfunction

    task queue_job(frame_job j);
      if (j.candidates > 1) check_discriminates(j);
      source_queue.push_back(j);
    endtask

    task wait_job(frame_job j);
      while (j.state != JOB_DONE && j.state != JOB_ABORTED) @(posedge vif.clk);
    endtask

    task run_job(frame_job j, bit check_status = 1);
      queue_job(j);
      wait_job(j);
      if (check_status && j.state == JOB_DONE) check_frame_status(j);
    endtask

    task wait_pixels(frame_job j, int pixels);
      while (j.state == JOB_QUEUED || (j.state == JOB_PASS_ONE && j.next_pixel < pixels)) @(posedge vif.clk);
    endtask

    task wait_labels(frame_job j, int labels);
      while (j.state != JOB_DONE && j.state != JOB_ABORTED && j.labels_seen < labels) @(posedge vif.clk);
    endtask

    // Scenes of a labelling run must exercise both link kinds and the renumbering
    task check_scene_quality(frame_job j);
      result r = j.candidate[0];
      if (r.strong_links == 0 || r.weak_only_links == 0 || r.classes == 0 || r.labels_used <= r.classes)
        fail($sformatf("%s is too plain: strong %0d weak-only %0d classes %0d labels %0d",
                       j.describe(), r.strong_links, r.weak_only_links, r.classes, r.labels_used));
    endtask

    // Frames given several sets must tell every pair apart
    task check_discriminates(frame_job j);
      for (int a = 0; a < j.candidates; a++)
        for (int b = a + 1; b < j.candidates; b++)
          if (j.candidate[a].same_labels(j.candidate[b]))
            fail($sformatf("%s labels the same under '%s' and '%s'", j.describe(),
                           j.candidate_name[a], j.candidate_name[b]));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task abort_core_jobs();
      if (active_source != null) begin
        active_source.state = JOB_ABORTED;
        active_source = null;
      end
      foreach (label_queue[k]) label_queue[k].state = JOB_ABORTED;
      label_queue.delete();
    endtask

    task assert_rst_n();
      vif.rst_n = 1'b0;
      epoch++;
      vif.rng_valid = 1'b0;
      vif.lbl_ready = 1'b0;
      stall_pending = 0;
      abort_core_jobs();
      core_frames = 0;
      if (unconfirmed != null) begin
        status_view_t kept = status_options[$];
        status_options.delete();
        status_options.push_back(kept);
        status_options.push_back(view_of(unconfirmed));
        unconfirmed = null;
      end
      count_start = 0;
    endtask

    task release_rst_n();
      vif.rst_n = 1'b1;
    endtask

    task pulse_rst_n(int cycles = RST_N_MIN_CYCLES);
      assert_rst_n();
      wait_ns(cycles * clk_period);
      release_rst_n();
    endtask

    task assert_hresetn();
      vif.hresetn = 1'b0;
      hresetn_asserted_at = $realtime;
      vif.hsel = 1'b0;
      vif.htrans = 2'b00;
      reg_beam_h = beam_h_word(CONFIG_SPEC_RESET);
      reg_beam_v = beam_v_word(CONFIG_SPEC_RESET);
      reg_strong = strong_word(CONFIG_SPEC_RESET);
      reg_weak = weak_word(CONFIG_SPEC_RESET);
      applied = CONFIG_SPEC_RESET;
      status_options.delete();
      status_options.push_back(status_view_t'{0, 0, 0, 0});
      if (unconfirmed != null) begin
        status_options.push_back(view_of(unconfirmed));
        unconfirmed = null;
      end
      overflow_flag = 0;
      overflow_known = (status_options.size() == 1);
    endtask

    // Released just after a rising edge of hclk, as the bus does
    task release_hresetn();
      @(posedge vif.hclk);
      wait_ns(hclk_drive);
      vif.hresetn = 1'b1;
    endtask

    // The first rising edge that leaves the reset at least its length
    task wait_hresetn_length(int cycles = HRESETN_MIN_CYCLES);
      realtime earliest = hresetn_asserted_at + cycles * hclk_period - hclk_drive - 0.01;
      if ($realtime < earliest) wait_ns(earliest - $realtime);
      @(posedge vif.hclk);
      wait_ns(hclk_drive);
    endtask

    task end_hresetn(int cycles = HRESETN_MIN_CYCLES);
      wait_hresetn_length(cycles);
      vif.hresetn = 1'b1;
    endtask

    task pulse_hresetn(int cycles = HRESETN_MIN_CYCLES);
      assert_hresetn();
      end_hresetn(cycles);
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master and register shadow
    // ------------------------------------------------------------------------
    function bit [3:0] lanes(bit [11:0] addr, bit [2:0] size);
      case (size)
        3'd0:    return 4'b0001 << addr[1:0];
        3'd1:    return addr[1] ? 4'b1100 : 4'b0011;
        default: return 4'b1111;
      endcase
    endfunction

    function bit [31:0] lane_mask(bit [3:0] lane);
      return {{8{lane[3]}}, {8{lane[2]}}, {8{lane[1]}}, {8{lane[0]}}};
    endfunction

    function config_t register_set();
      return config_of(reg_beam_h, reg_beam_v, reg_strong, reg_weak);
    endfunction

    function status_view_t view_of(frame_job j);
      result r = j.expected();
      status_view_t v;
      v.frame_count = {16'd0, 16'(count_start + j.frame_number)};
      v.labels = r.labels_register();
      v.errors = r.errors_register();
      v.overflow = r.overflow;
      return v;
    endfunction

    function bus_op make_op(bit [11:0] addr, bit write, bit [31:0] data = 0,
                                      bit [2:0] size = 3'd2);
      bus_op op = new(addr, write, data, size);
      return op;
    endfunction

    task shadow_write(bus_op op);
      bit [31:0] mask = lane_mask(lanes(op.addr, op.size));
      if (op.addr[11:6] != 0) return;
      case (op.addr[5:2])
        4'd0: if (mask[0] && op.data[0]) begin
          applied = register_set();
          apply_count++;
        end
        4'd1: if (mask[8] && op.data[8]) overflow_flag = 0;
        4'd2: reg_beam_h = (reg_beam_h & ~mask) | (op.data & mask);
        4'd3: reg_beam_v = (reg_beam_v & ~mask) | (op.data & mask);
        4'd4: reg_strong = (reg_strong & ~mask) | (op.data & mask);
        4'd5: reg_weak = (reg_weak & ~mask) | (op.data & mask);
        default: ;
      endcase
    endtask

    task check_read(bus_op op);
      bit [31:0] value = 0;
      bit [31:0] mask = '1;

      if (op.addr[11:6] == 0)
        case (op.addr[5:2])
          4'd1: begin
            value = {23'd0, overflow_flag, 5'd0, expect_pending == 1, expect_configured == 1, expect_busy == 1};
            mask[8] = overflow_known;
            mask[2] = expect_pending >= 0;
            mask[1] = expect_configured >= 0;
            mask[0] = expect_busy >= 0;
          end
          4'd2: value = reg_beam_h;
          4'd3: value = reg_beam_v;
          4'd4: value = reg_strong;
          4'd5: value = reg_weak;
          4'd6, 4'd7, 4'd8: begin
            if (status_options.size() == 1 && !status_unchecked) begin
              status_view_t v = status_options[0];
              value = (op.addr[5:2] == 6) ? v.frame_count : (op.addr[5:2] == 7) ? v.labels : v.errors;
            end else mask = 0;
          end
          default: value = 0;
        endcase

      if ($isunknown(op.rdata & mask) || ((op.rdata ^ value) & mask) != 0)
        fail($sformatf("read %03h size %0d returned %h, expected %h (mask %h)",
                       op.addr, op.size, op.rdata, value, mask));
    endtask

    // Address phases back to back, from and to just after a rising edge
    task bus_run(bus_op ops [$], bit release_reset = 0);
      int n = ops.size();
      for (int i = 0; i <= n; i++) begin
        if (i < n) begin
          vif.hsel = ops[i].sel;
          vif.haddr = ops[i].addr;
          vif.htrans = ops[i].trans;
          vif.hwrite = ops[i].write;
          vif.hsize = ops[i].size;
          vif.hready = ops[i].ready;
        end else begin
          vif.hsel = 1'b0;
          vif.htrans = 2'b00;
          vif.hready = 1'b1;
          vif.haddr = 12'(bench_random.next());
          vif.hwrite = bench_random.next() & 1;
          vif.hsize = 3'(bench_random.next());
        end
        if (i == 0 && release_reset) vif.hresetn = 1'b1;
        vif.hwdata = (i > 0 && ops[i - 1].write) ? ops[i - 1].data : bench_random.next();

        @(negedge vif.hclk);
        if (armed && vif.hresetn && (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0))
          fail($sformatf("hreadyout %b hresp %b", vif.hreadyout, vif.hresp));
        if (i > 0 && ops[i - 1].taken() && !ops[i - 1].write) begin
          ops[i - 1].rdata = vif.hrdata;
          check_read(ops[i - 1]);
        end
        @(posedge vif.hclk);
        wait_ns(hclk_drive);
        if (i > 0 && ops[i - 1].taken() && ops[i - 1].write) shadow_write(ops[i - 1]);
      end
    endtask

    task bus_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
      bus_op ops [$];
      ops.push_back(make_op(addr, 1'b1, data, size));
      bus_run(ops);
    endtask

    task bus_read(bit [11:0] addr, output bit [31:0] data, input bit [2:0] size = 3'd2);
      bus_op ops [$];
      bus_op op = new(addr, 1'b0, 0, size);
      ops.push_back(op);
      bus_run(ops);
      data = op.rdata;
    endtask

    task hclk_wait(int cycles);
      repeat (cycles) @(posedge vif.hclk);
      wait_ns(hclk_drive);
    endtask

    task read_status(output bit [31:0] data, input int busy = -1, input int configured = -1,
                               input int pending = -1);
      expect_busy = busy;
      expect_configured = configured;
      expect_pending = pending;
      bus_read(STATUS, data);
      expect_busy = -1;
      expect_configured = -1;
      expect_pending = -1;
    endtask

    task write_set(config_t c);
      bus_op ops [$];
      ops.push_back(make_op(BEAM_H, 1'b1, beam_h_word(c)));
      ops.push_back(make_op(BEAM_V, 1'b1, beam_v_word(c)));
      ops.push_back(make_op(STRONG, 1'b1, strong_word(c)));
      ops.push_back(make_op(WEAK, 1'b1, weak_word(c)));
      bus_run(ops);
    endtask

    task apply_set();
      bus_write(CONTROL, 32'h1);
    endtask

    // Wait until the core holds the applied set, with the core between frames
    task settle_config();
      bit [31:0] status;
      int        polls = 0;
      hclk_wait(8);
      do begin
        read_status(status);
        polls++;
        if (polls > 400) begin
          fail($sformatf("configuration never settles: STATUS %h", status));
          return;
        end
      end while (!status[1] || status[2]);
      hclk_wait(40);
    endtask

    task program_set(config_t c);
      write_set(c);
      apply_set();
      settle_config();
    endtask

    // The status snapshot of a finished frame reaches FRAME_COUNT, LABELS and ERRORS
    task check_frame_status(frame_job j);
      status_view_t v = view_of(j);
      bit [31:0]    data;
      int           polls = 0;
      bus_op        ops [$];

      hclk_wait(40);
      status_unchecked = 1;
      do begin
        bus_read(FRAME_COUNT, data);
        polls++;
      end while (data != v.frame_count && polls < 200);
      status_unchecked = 0;
      if (data != v.frame_count) begin
        fail($sformatf("%s: FRAME_COUNT %h, expected %h", j.describe(), data, v.frame_count));
        return;
      end
      status_options.delete();
      status_options.push_back(v);
      if (unconfirmed == j) unconfirmed = null;
      if (v.frame_count == 32'h0000_FFFF) wrap_seen[0] = 1;
      if (v.frame_count == 32'h0000_0000 && wrap_seen[0]) wrap_seen[1] = 1;
      if (v.overflow) overflow_flag = 1;
      overflow_known = 1;
      ops.push_back(make_op(LABELS, 1'b0));
      ops.push_back(make_op(ERRORS, 1'b0));
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      ops.push_back(make_op(STATUS, 1'b0));
      bus_run(ops);
      if (count_preset)
        note($sformatf("%s: FRAME_COUNT %h LABELS %h ERRORS %h STATUS %h", j.describe(),
                       ops[2].rdata, ops[0].rdata, ops[1].rdata, ops[3].rdata));
    endtask

    // Reads the three status registers and checks them against the allowed snapshots
    task check_status_options(string where);
      bus_op ops [$];
      int    match = -1;
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      ops.push_back(make_op(LABELS, 1'b0));
      ops.push_back(make_op(ERRORS, 1'b0));
      status_unchecked = 1;
      bus_run(ops);
      status_unchecked = 0;
      foreach (status_options[k])
        if (match < 0 && ops[0].rdata == status_options[k].frame_count &&
            ops[1].rdata == status_options[k].labels && ops[2].rdata == status_options[k].errors)
          match = k;
      if (match >= 0) begin
        status_view_t v = status_options[match];
        note($sformatf("%s: status registers show snapshot %0d of %0d", where, match + 1,
                       status_options.size()));
        status_options.delete();
        status_options.push_back(v);
        if (v.overflow) overflow_flag = 1;
        overflow_known = 1;
      end
      if (match < 0) begin
        string text = "";
        foreach (status_options[k])
          text = {text, $sformatf(" {%h %h %h}", status_options[k].frame_count,
                                  status_options[k].labels, status_options[k].errors)};
        fail($sformatf("%s: status registers %h %h %h match none of%s", where,
                       ops[0].rdata, ops[1].rdata, ops[2].rdata, text));
      end
      unconfirmed = null;
    endtask

    // ------------------------------------------------------------------------
    // Both resets and the reset-value snapshot at the start of every run
    // ------------------------------------------------------------------------
    task power_up();
      vif.rst_n = 1'b0;
      vif.hresetn = 1'b0;
      vif.hsel = 1'b0;
      vif.haddr = 0;
      vif.htrans = 2'b00;
      vif.hwrite = 1'b0;
      vif.hsize = 3'd2;
      vif.hwdata = 0;
      vif.hready = 1'b1;
      vif.rng_valid = 1'b0;
      vif.rng_data = 0;
      vif.lbl_ready = 1'b0;
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_in = 8'd0;
      assert_hresetn();
      wait_ns(10 * hclk_period);
      armed = 1;
      vif.rst_n = 1'b1;
      release_hresetn();
      settle_config();
    endtask

    // Every register after hresetn, with the core configured and idle
    task check_all_registers();
      bus_op ops [$];
      bit [31:0] status;
      ops.push_back(make_op(CONTROL, 1'b0));
      ops.push_back(make_op(BEAM_H, 1'b0));
      ops.push_back(make_op(BEAM_V, 1'b0));
      ops.push_back(make_op(STRONG, 1'b0));
      ops.push_back(make_op(WEAK, 1'b0));
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      ops.push_back(make_op(LABELS, 1'b0));
      ops.push_back(make_op(ERRORS, 1'b0));
      bus_run(ops);
      read_status(status, 0, 1, 0);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ------------------------------------------------------------------------
    // Workload of street scenes back to back, without back-pressure
    // ------------------------------------------------------------------------
    task test_workload();
      frame_job  jobs [$];
      bit [31:0] status;
      measure_frame_cycles = 1;
      ready_per_mille = 1000;
      for (int f = 0; f < 6; f++) begin
        frame_job j = new_job(lidar_scene(scene_random, f), CONFIG_SPEC_RESET, "reset values");
        check_scene_quality(j);
        jobs.push_back(j);
        queue_job(j);
      end
      wait_pixels(jobs[0], 8000);
      read_status(status, 1, 1, 0);
      foreach (jobs[f]) begin
        wait_job(jobs[f]);
        check_frame_status(jobs[f]);
      end
    endtask

    // ------------------------------------------------------------------------
    // Random scenes, gaps on rng_valid and back-pressure on lbl_ready
    // ------------------------------------------------------------------------
    task test_random();
      config_t  sets [4] = '{CONFIG_SPEC_RESET, CONFIG_A, CONFIG_B, CONFIG_C};
      string    names [4] = '{"reset values", "set A", "set B", "set C"};
      int       current = 0;
      frame_job first;
      frame_job again;

      for (int f = 0; f < 6; f++) begin
        frame_job j;
        int       pick = scene_random.below(4);
        scene     s = (f % 3 == 2) ? lidar_scene(scene_random, f) : random_scene(scene_random, f);
        if (pick != current) begin
          program_set(sets[pick]);
          current = pick;
        end
        j = new_job(s, sets[current], names[current], bench_random.below(400));
        ready_per_mille = (f == 0) ? 1000 : bench_random.between(400, 1000);
        run_job(j);
      end

      // same frame with and without gaps, since the drain depends only on the labels
      ready_per_mille = 1000;
      first = new_job(random_scene(scene_random, 100), sets[current], names[current], 0);
      again = new_job(first.input_scene, sets[current], names[current], 300);
      run_job(first);
      run_job(again);
      if (first.done_cycle - first.last_pixel_cycle != again.done_cycle - again.last_pixel_cycle)
        fail($sformatf("drain_cycles differ for one frame: %0d without gaps, %0d with",
                       first.done_cycle - first.last_pixel_cycle, again.done_cycle - again.last_pixel_cycle));
    endtask

    // ------------------------------------------------------------------------
    // Write-back forwarding, merges, short chains and resolve chains
    // ------------------------------------------------------------------------
    task test_merges();
      frame_job jobs [$];
      ready_per_mille = 1000;
      jobs.push_back(new_job(merge_scene(scene_random, 0), CONFIG_SPEC_RESET, "reset values"));
      jobs.push_back(new_job(merge_scene(scene_random, 1), CONFIG_SPEC_RESET, "reset values", 300));
      jobs.push_back(new_job(chains_scene(scene_random, 0), CONFIG_SPEC_RESET, "reset values"));
      jobs.push_back(new_job(texture_scene(scene_random, 0, 60), CONFIG_SPEC_RESET, "reset values"));
      jobs.push_back(new_job(chains_scene(scene_random, 1), CONFIG_SPEC_RESET, "reset values", 150));
      jobs.push_back(new_job(texture_scene(scene_random, 1, 120), CONFIG_SPEC_RESET, "reset values"));
      foreach (jobs[k]) begin
        check_scene_quality(jobs[k]);
        ready_per_mille = (k % 2 == 1) ? 600 : 1000;
        run_job(jobs[k]);
      end
    endtask

    // ------------------------------------------------------------------------
    // Long chains, label exhaustion and the OVERFLOW flag
    // ------------------------------------------------------------------------
    task test_stress();
      frame_job  j;
      bit [31:0] status;
      ready_per_mille = 1000;

      run_job(new_job(staircase_scene(scene_random, 0, 1, -1, 0), CONFIG_SPEC_RESET, "reset values"));
      run_job(new_job(staircase_scene(scene_random, 1, 0, 61, 0), CONFIG_SPEC_RESET, "reset values"));
      ready_per_mille = 500;
      run_job(new_job(staircase_scene(scene_random, 2, 0, -1, 0), CONFIG_SPEC_RESET, "reset values", 200));
      ready_per_mille = 1000;

      // exhaustion sets OVERFLOW, which a write of 1 to bit 8 clears
      j = new_job(exhaustion_scene(scene_random, 0), CONFIG_SPEC_RESET, "reset values");
      if (!j.candidate[0].overflow) fail("exhaustion scene does not run out of labels");
      run_job(j);
      read_status(status, 0, 1, 0);
      if (!status[8]) fail("OVERFLOW not set after a frame that ran out of labels");
      bus_write(STATUS, 32'h0000_00FF);
      read_status(status, 0, 1, 0);
      bus_write(STATUS, 32'h0000_0100, 3'd1);
      read_status(status, 0, 1, 0);
      if (status[8]) fail("OVERFLOW not cleared by writing 1");

      // again under set B, cleared by a byte write to lane 1
      program_set(CONFIG_B);
      j = new_job(exhaustion_scene(scene_random, 1), CONFIG_B, "set B");
      if (!j.candidate[0].overflow) fail("exhaustion scene does not run out of labels under set B");
      run_job(j);
      read_status(status, 0, 1, 0);
      if (!status[8]) fail("OVERFLOW not set after a frame that ran out of labels");
      bus_write(12'h005, 32'h0000_0100, 3'd0);
      read_status(status, 0, 1, 0);
      if (status[8]) fail("OVERFLOW not cleared by a byte write");

      // a normal frame afterwards starts from label 1 again
      run_job(new_job(lidar_scene(scene_random, 7), CONFIG_B, "set B"));
      read_status(status, 0, 1, 0);
    endtask

    // ------------------------------------------------------------------------
    // Misplaced frame start and row end flags
    // ------------------------------------------------------------------------
    task test_malformed();
      scene s;
      ready_per_mille = 800;

      s = random_scene(scene_random, 0);
      s.word[0][17] = 1'b0;
      s.word[5000][17] = 1'b1;
      s.word[9000][17] = 1'b1;
      for (int r = 3; r < ROWS; r += 7) s.word[r * COLUMNS + 255][18] = 1'b0;
      for (int p = 1000; p < 1040; p += 3) s.word[p][18] = 1'b1;
      run_job(new_job(s, CONFIG_SPEC_RESET, "reset values", 100));

      s = lidar_scene(scene_random, 1);
      set_flags(s, 2'd1);
      run_job(new_job(s, CONFIG_SPEC_RESET, "reset values"));

      s = random_scene(scene_random, 2);
      set_flags(s, 2'd2);
      run_job(new_job(s, CONFIG_SPEC_RESET, "reset values", 50));

      s = random_scene(scene_random, 3);
      set_flags(s, 2'd3);
      run_job(new_job(s, CONFIG_SPEC_RESET, "reset values"));

      ready_per_mille = 1000;
      run_job(new_job(random_scene(scene_random, 4), CONFIG_SPEC_RESET, "reset values"));
    endtask

    // ------------------------------------------------------------------------
    // Register access rules and configuration updates
    // ------------------------------------------------------------------------
    task test_bus_rules();
      bus_op     ops [$];
      bus_op     op;
      bit [31:0] data;

      check_all_registers();

      // write then read back to back, every size and lane
      ops.delete();
      ops.push_back(make_op(STRONG, 1'b1, 32'h1234_5678));
      ops.push_back(make_op(STRONG, 1'b0));
      ops.push_back(make_op(WEAK, 1'b1, 32'h0BAD_F00D));
      ops.push_back(make_op(WEAK, 1'b0));
      ops.push_back(make_op(BEAM_H, 1'b1, 32'hA5A5_5A5A, 3'd0));
      ops.push_back(make_op(BEAM_H, 1'b0));
      ops.push_back(make_op(12'h009, 1'b1, 32'h1122_3344, 3'd0));
      ops.push_back(make_op(12'h00A, 1'b1, 32'h5566_7788, 3'd0));
      ops.push_back(make_op(12'h00B, 1'b1, 32'h99AA_BBCC, 3'd0));
      ops.push_back(make_op(BEAM_H, 1'b0, 0, 3'd0));
      ops.push_back(make_op(12'h00E, 1'b1, 32'hDEAD_BEEF, 3'd1));
      ops.push_back(make_op(12'h00D, 1'b1, 32'hCAFE_D00D, 3'd1));
      ops.push_back(make_op(12'h00F, 1'b0, 0, 3'd1));
      ops.push_back(make_op(STRONG, 1'b1, 32'h7777_8888, 3'd3));
      ops.push_back(make_op(12'h013, 1'b0, 0, 3'd0));
      ops.push_back(make_op(WEAK, 1'b1, 32'h1357_9BDF, 3'd7));
      ops.push_back(make_op(WEAK, 1'b0, 0, 3'd1));
      bus_run(ops);

      // unmapped and read-only addresses
      ops.delete();
      ops.push_back(make_op(12'h048, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(12'h808, 1'b1, 32'h0000_0000));
      ops.push_back(make_op(12'h050, 1'b1, 32'h0000_0000));
      ops.push_back(make_op(12'hFD4, 1'b1, 32'h0000_0000));
      ops.push_back(make_op(12'h040, 1'b1, 32'h0000_0001));
      ops.push_back(make_op(12'h024, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(12'h03C, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(FRAME_COUNT, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(LABELS, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(ERRORS, 1'b1, 32'hFFFF_FFFF));
      ops.push_back(make_op(STATUS, 1'b1, 32'hFFFF_FEFF));
      ops.push_back(make_op(12'h048, 1'b0));
      ops.push_back(make_op(12'h808, 1'b0));
      ops.push_back(make_op(12'hFD0, 1'b0));
      ops.push_back(make_op(12'h024, 1'b0));
      ops.push_back(make_op(12'h028, 1'b0));
      ops.push_back(make_op(12'h02C, 1'b0));
      ops.push_back(make_op(12'h03C, 1'b0));
      ops.push_back(make_op(12'h050, 1'b0));
      ops.push_back(make_op(12'h054, 1'b0));
      ops.push_back(make_op(CONTROL, 1'b0));
      ops.push_back(make_op(BEAM_H, 1'b0));
      ops.push_back(make_op(BEAM_V, 1'b0));
      ops.push_back(make_op(STRONG, 1'b0));
      ops.push_back(make_op(WEAK, 1'b0));
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      ops.push_back(make_op(LABELS, 1'b0));
      ops.push_back(make_op(ERRORS, 1'b0));
      bus_run(ops);

      // cycles that are no transfer change nothing
      ops.delete();
      op = new(STRONG, 1'b1, 32'h0F0F_0F0F);
      op.trans = 2'b00;
      ops.push_back(op);
      op = new(WEAK, 1'b1, 32'h0F0F_0F0F);
      op.trans = 2'b01;
      ops.push_back(op);
      op = new(BEAM_V, 1'b1, 32'h0F0F_0F0F);
      op.sel = 1'b0;
      ops.push_back(op);
      op = new(BEAM_H, 1'b1, 32'h0F0F_0F0F);
      op.ready = 1'b0;
      ops.push_back(op);
      op = new(CONTROL, 1'b1, 32'h1);
      op.trans = 2'b01;
      ops.push_back(op);
      op = new(CONTROL, 1'b1, 32'h1);
      op.ready = 1'b0;
      ops.push_back(op);
      ops.push_back(make_op(STRONG, 1'b1, 32'h2468_ACE0, 3'd2));
      ops[$].trans = 2'b11;
      ops.push_back(make_op(STRONG, 1'b0));
      ops.push_back(make_op(WEAK, 1'b0));
      ops.push_back(make_op(BEAM_V, 1'b0));
      ops.push_back(make_op(BEAM_H, 1'b0));
      bus_run(ops);

      // byte writes to lanes 1 to 3 of CONTROL apply nothing
      write_set(CONFIG_A);
      bus_write(12'h001, 32'h0000_0101, 3'd0);
      read_status(data, 0, 1, 0);
      bus_write(12'h002, 32'h0001_0001, 3'd1);
      read_status(data, 0, 1, 0);
      if (apply_count != 0) fail("bench counted an apply through lanes 1 to 3");
      run_job(new_job(lidar_scene(scene_random, 50), CONFIG_SPEC_RESET, "reset values"));
      bus_write(CONTROL, 32'hFFFF_FFFF);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 51), CONFIG_A, "set A"));
    endtask

    // Builds a job with every legal and every torn set
    function frame_job config_job(scene s, config_t old_set, string old_name,
                                            config_t new_set, string new_name,
                                            config_t torn [$], int gap_per_mille = 0);
      frame_job j = new(next_job_id, s);
      next_job_id++;
      j.gap_per_mille = gap_per_mille;
      j.add(new_set, new_name);
      j.add(old_set, old_name);
      foreach (torn[k]) j.add(torn[k], $sformatf("torn %0d", k), 1);
      return j;
    endfunction

    task test_config();
      frame_job  j;
      frame_job  next;
      bit [31:0] status;
      config_t   torn [$];
      config_t   set_d;
      config_t   none [$];
      bit [31:0] old_strong;
      scene      s;

      ready_per_mille = 1000;
      test_bus_rules();

      // STRONG and WEAK updated by two writes during a frame (R7)
      j = new_job(lidar_scene(scene_random, 1), CONFIG_A, "set A");
      queue_job(j);
      wait_pixels(j, 3000);
      bus_write(STRONG, strong_word(CONFIG_B));
      wait_pixels(j, 6000);
      bus_write(WEAK, weak_word(CONFIG_B));
      read_status(status, 1, 1, 0);
      apply_set();
      hclk_wait(4);
      read_status(status, 1, 1, 1);
      torn.delete();
      torn.push_back(config_of(beam_h_word(CONFIG_A), beam_v_word(CONFIG_A), strong_word(CONFIG_B), weak_word(CONFIG_A)));
      torn.push_back(config_of(beam_h_word(CONFIG_A), beam_v_word(CONFIG_A), strong_word(CONFIG_A), weak_word(CONFIG_B)));
      next = config_job(mixed_scene(scene_random, 2), CONFIG_A, "set A", CONFIG_B, "set B", torn);
      queue_job(next);
      wait_job(j);
      check_frame_status(j);
      wait_job(next);
      check_frame_status(next);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 3), CONFIG_B, "set B"));

      // STRONG updated byte by byte during a frame (R7)
      set_d = CONFIG_B;
      set_d.tan_strong = 16'h0120;
      set_d.k_strong = 16'h01C0;
      s = lidar_scene(scene_random, 4);
      j = new_job(s, CONFIG_B, "set B", 200);
      queue_job(j);
      wait_pixels(j, 2000);
      bus_write(12'h010, 32'h0000_0020, 3'd0);
      wait_pixels(j, 4000);
      bus_write(12'h011, 32'h0000_0100, 3'd0);
      bus_write(12'h012, 32'h00C0_0000, 3'd0);
      wait_pixels(j, 8000);
      bus_write(12'h013, 32'h0100_0000, 3'd0);
      apply_set();
      old_strong = strong_word(CONFIG_B);
      torn.delete();
      torn.push_back(config_of(beam_h_word(set_d), beam_v_word(set_d), {old_strong[31:8], 8'h20}, weak_word(set_d)));
      torn.push_back(config_of(beam_h_word(set_d), beam_v_word(set_d), {old_strong[31:16], 16'h0120}, weak_word(set_d)));
      torn.push_back(config_of(beam_h_word(set_d), beam_v_word(set_d), {old_strong[31:24], 24'hC0_0120}, weak_word(set_d)));
      next = config_job(mixed_scene(scene_random, 5), CONFIG_B, "set B", set_d, "set D", torn, 100);
      queue_job(next);
      wait_job(j);
      check_frame_status(j);
      wait_job(next);
      check_frame_status(next);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 6), set_d, "set D"));

      // two applies within one frame, the last one taken whole
      j = new_job(lidar_scene(scene_random, 7), set_d, "set D");
      queue_job(j);
      wait_pixels(j, 1000);
      write_set(CONFIG_A);
      apply_set();
      wait_pixels(j, 9000);
      write_set(CONFIG_C);
      apply_set();
      next = config_job(mixed_scene(scene_random, 8), CONFIG_A, "first apply (set A)", CONFIG_C, "last apply (set C)", none);
      next.forbidden[1] = 0;
      next.add(set_d, "set D before both applies", 1);
      queue_job(next);
      wait_job(j);
      check_frame_status(j);
      wait_job(next);
      check_frame_status(next);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 9), CONFIG_C, "last apply (set C)"));

      // hresetn mid-frame, then two applies while the reset-value snapshot waits
      j = new_job(lidar_scene(scene_random, 10), CONFIG_C, "set C");
      queue_job(j);
      wait_pixels(j, 2000);
      pulse_hresetn();
      hclk_wait(2);
      write_set(CONFIG_A);
      apply_set();
      wait_pixels(j, 7000);
      write_set(CONFIG_B);
      apply_set();
      read_status(status, 1, -1, 1);
      next = config_job(mixed_scene(scene_random, 11), CONFIG_SPEC_RESET, "reset values", CONFIG_B, "last apply (set B)", none);
      next.forbidden[1] = 0;
      next.add(CONFIG_A, "first apply (set A)", 1);
      next.add(CONFIG_C, "set C before hresetn", 1);
      next.add(config_of(beam_h_word(CONFIG_B), beam_v_word(CONFIG_B), strong_word(CONFIG_B), weak_word(CONFIG_A)), "torn B/A", 1);
      queue_job(next);
      wait_job(j);
      check_frame_status(j);
      wait_job(next);
      check_frame_status(next);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 12), CONFIG_B, "last apply (set B)"));

      // STRONG written but not applied, then rst_n alone
      write_set(CONFIG_A);
      apply_set();
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 13), CONFIG_A, "set A"));
      bus_write(STRONG, strong_word(CONFIG_C));
      hclk_wait(3);
      pulse_rst_n();
      j = new_job(mixed_scene(scene_random, 14), CONFIG_A, "applied set A");
      j.add(config_of(beam_h_word(CONFIG_A), beam_v_word(CONFIG_A), strong_word(CONFIG_C), weak_word(CONFIG_A)),
            "unapplied STRONG", 1);
      j.add(CONFIG_SPEC_RESET, "reset values", 1);
      run_job(j);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 15), CONFIG_A, "applied set A"));

      // APPLY while the source pauses after pixel 0: the frame keeps set A,
      // and STATUS shows the core inside a frame with the new set pending
      j = new_job(mixed_scene(scene_random, 16), CONFIG_A, "set A");
      j.add(CONFIG_B, "set B applied after pixel 0", 1);
      j.pause(1, 1000);
      queue_job(j);
      wait_pixels(j, 1);
      write_set(CONFIG_B);
      apply_set();
      hclk_wait(40);
      read_status(status, 1, 1, 1);
      wait_job(j);
      check_frame_status(j);
      settle_config();
      run_job(new_job(lidar_scene(scene_random, 17), CONFIG_B, "set B"));
    endtask

    // ------------------------------------------------------------------------
    // Resets alone, together, mid-traffic and at their minimum lengths
    // ------------------------------------------------------------------------
    task test_resets();
      frame_job  first;
      frame_job  again;
      frame_job  j;
      frame_job  next;
      scene      f;
      bit [31:0] status;
      bus_op     ops [$];
      bit [31:0] data;
      scene      empty;

      ready_per_mille = 1000;
      f = mixed_scene(scene_random, 0);

      // frame F before and after rst_n alone (R5)
      program_set(CONFIG_A);
      first = new_job(f, CONFIG_A, "set A");
      run_job(first);
      pulse_rst_n();
      again = new_job(f, CONFIG_A, "set A");
      again.add(CONFIG_SPEC_RESET, "reset values", 1);
      run_job(again);
      if (!first.candidate[0].same_labels(again.candidate[0])) fail("model disagrees with itself");
      if (first.done_cycle - first.last_pixel_cycle != again.done_cycle - again.last_pixel_cycle)
        fail($sformatf("F drained in %0d cycles before rst_n and %0d after",
                       first.done_cycle - first.last_pixel_cycle, again.done_cycle - again.last_pixel_cycle));

      // rst_n held long, CONFIGURED falls and both streams stay quiet, and the
      // resend of the applied set leaves APPLY_PENDING clear
      assert_rst_n();
      hclk_wait(20);
      read_status(status, 0, 0, 0);
      release_rst_n();
      settle_config();
      read_status(status, 0, 1, 0);

      // hresetn alone gives the reset-value labels (R5), and a write in the
      // first hclk cycle after its release is taken (R6)
      assert_hresetn();
      repeat (HRESETN_MIN_CYCLES) @(posedge vif.hclk);
      wait_ns(hclk_drive);
      ops.delete();
      ops.push_back(make_op(WEAK, 1'b1, weak_word(CONFIG_B)));
      ops.push_back(make_op(WEAK, 1'b0));
      ops.push_back(make_op(STRONG, 1'b0));
      ops.push_back(make_op(BEAM_H, 1'b0));
      ops.push_back(make_op(BEAM_V, 1'b0));
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      ops.push_back(make_op(LABELS, 1'b0));
      ops.push_back(make_op(ERRORS, 1'b0));
      bus_run(ops, 1);
      read_status(status, 0, -1, 0);
      settle_config();
      j = new_job(f, CONFIG_SPEC_RESET, "reset values");
      j.add(CONFIG_A, "set A before hresetn", 1);
      j.add(config_of(beam_h_word(CONFIG_SPEC_RESET), beam_v_word(CONFIG_SPEC_RESET), strong_word(CONFIG_SPEC_RESET), weak_word(CONFIG_B)),
            "unapplied WEAK", 1);
      run_job(j);
      apply_set();
      settle_config();
      run_job(new_job(f, register_set(), "reset values with WEAK of set B"));

      // both resets together
      program_set(CONFIG_C);
      assert_hresetn();
      assert_rst_n();
      wait_ns(RST_N_MIN_CYCLES * clk_period + 0.3);
      release_rst_n();
      end_hresetn();
      settle_config();
      check_all_registers();
      run_job(new_job(f, CONFIG_SPEC_RESET, "reset values"));

      // rst_n mid pass one, then the applied set again
      program_set(CONFIG_B);
      j = new_job(lidar_scene(scene_random, 1), CONFIG_B, "set B", 100);
      queue_job(j);
      wait_pixels(j, 5000);
      wait_ns(0.37 * clk_period);
      pulse_rst_n();
      if (j.state != JOB_ABORTED) fail("bench did not drop the frame at rst_n");
      run_job(new_job(lidar_scene(scene_random, 2), CONFIG_B, "set B"));

      // rst_n just after the last pixel, during the resolve step
      j = new_job(lidar_scene(scene_random, 3), CONFIG_B, "set B");
      queue_job(j);
      while (j.state != JOB_DRAIN) @(posedge vif.clk);
      repeat (7) @(posedge vif.clk);
      wait_ns(0.61 * clk_period);
      pulse_rst_n();
      run_job(new_job(lidar_scene(scene_random, 4), CONFIG_B, "set B"));

      // rst_n during pass two under back-pressure
      ready_per_mille = 400;
      j = new_job(lidar_scene(scene_random, 5), CONFIG_B, "set B");
      queue_job(j);
      wait_labels(j, 3000);
      wait_ns(0.23 * clk_period);
      pulse_rst_n();
      ready_per_mille = 1000;
      run_job(new_job(lidar_scene(scene_random, 6), CONFIG_B, "set B"));

      // hresetn in pass one, the frame goes on with set B and reset values follow
      j = new_job(lidar_scene(scene_random, 7), CONFIG_B, "set B");
      next = new_job(lidar_scene(scene_random, 8), CONFIG_SPEC_RESET, "reset values");
      next.add(CONFIG_B, "set B after hresetn", 1);
      queue_job(j);
      queue_job(next);
      wait_pixels(j, 8000);
      wait_ns(0.29 * hclk_period);
      assert_hresetn();
      wait_hresetn_length();
      ops.delete();
      ops.push_back(make_op(STATUS, 1'b0));
      ops.push_back(make_op(FRAME_COUNT, 1'b0));
      expect_busy = 0;
      expect_configured = 0;
      expect_pending = 0;
      bus_run(ops, 1);
      expect_busy = -1;
      expect_configured = -1;
      expect_pending = -1;
      hclk_wait(10);
      read_status(status, 1, 1, 0);
      wait_job(j);
      check_frame_status(j);
      wait_job(next);
      check_frame_status(next);

      // hresetn during pass two under back-pressure, rst_n overlapping it
      program_set(CONFIG_A);
      ready_per_mille = 500;
      j = new_job(lidar_scene(scene_random, 9), CONFIG_A, "set A");
      queue_job(j);
      wait_labels(j, 6000);
      wait_ns(0.71 * hclk_period);
      assert_hresetn();
      wait_ns(1.3 * clk_period);
      assert_rst_n();
      end_hresetn();
      wait_ns(2.1 * clk_period);
      release_rst_n();
      ready_per_mille = 1000;
      settle_config();
      check_all_registers();
      run_job(new_job(lidar_scene(scene_random, 10), CONFIG_SPEC_RESET, "reset values"));

      // rst_n halfway through the resolve step, at two neighbouring cycles:
      // an empty frame afterwards drains exactly as one before it
      empty = new("empty");
      first = new_job(empty, CONFIG_SPEC_RESET, "reset values");
      run_job(first);
      for (int k = 0; k < 2; k++) begin
        j = new_job(texture_scene(scene_random, k, 100), CONFIG_SPEC_RESET, "reset values");
        queue_job(j);
        while (j.state != JOB_DRAIN) @(posedge vif.clk);
        repeat (j.candidate[0].labels_used + k) @(posedge vif.clk);
        wait_ns(0.37 * clk_period);
        pulse_rst_n();
        again = new_job(empty, CONFIG_SPEC_RESET, "reset values");
        run_job(again);
        if (first.done_cycle - first.last_pixel_cycle != again.done_cycle - again.last_pixel_cycle)
          fail($sformatf("empty frame drained in %0d cycles, and in %0d after rst_n in the resolve step of %s",
                         first.done_cycle - first.last_pixel_cycle, again.done_cycle - again.last_pixel_cycle,
                         j.describe()));
      end
    endtask

    // ------------------------------------------------------------------------
    // Resets swept over the cycles of configuration and status transfers
    // ------------------------------------------------------------------------
    task test_sweep();
      config_t sets [2] = '{CONFIG_A, CONFIG_B};
      string   names [2] = '{"set A", "set B"};
      scene    f = mixed_scene(scene_random, 0);
      scene    g = random_scene(scene_random, 1);
      real     step = 9.3;
      int      points = 24;

      ready_per_mille = 1000;
      for (int i = 0; i < points; i++) begin
        int       pick = i % 2;
        bit       core_first = (i % 4) < 2;
        config_t  target = sets[pick];
        frame_job j;
        real      offset = i * step;

        // configuration transfer hit by one reset
        write_set(target);
        apply_set();
        wait_ns(offset);
        if (core_first) begin
          pulse_rst_n();
          j = new_job((i % 3 == 0) ? g : f, target, names[pick]);
          j.add(sets[1 - pick], "previous set", 1);
          j.add(CONFIG_SPEC_RESET, "reset values", 1);
        end else begin
          pulse_hresetn();
          settle_config();
          j = new_job((i % 3 == 0) ? g : f, CONFIG_SPEC_RESET, "reset values");
          j.add(target, "set applied before hresetn", 1);
        end
        queue_job(j);
        wait_job(j);

        // status transfer hit by the other reset
        wait_ns(offset * 0.77);
        if (core_first) pulse_hresetn();
        else pulse_rst_n();
        hclk_wait(60);
        check_status_options($sformatf("sweep point %0d", i));
        settle_config();
      end
    endtask

    // ------------------------------------------------------------------------
    // Look-ups in flight: merges that meet them, and frames without any
    // ------------------------------------------------------------------------
    task test_forwarding();
      frame_job j;
      scene     s;
      int       pauses [$];

      ready_per_mille = 1000;

      // no upper labels, so pass one never holds the stream back
      s = new("empty");
      j = new_job(s, CONFIG_SPEC_RESET, "reset values");
      j.stall_free = 1;
      run_job(j);
      s = new("bottom row");
      for (int c = 0; c < COLUMNS; c++)
        if (scene_random.below(5) != 0) s.set_range(ROWS - 1, c, 16'(3000 + scene_random.below(300)));
      j = new_job(s, CONFIG_SPEC_RESET, "reset values");
      j.stall_free = 1;
      run_job(j);

      for (int k = 0; k < 2; k++) begin
        run_job(new_job(writeback_scene(scene_random, k), CONFIG_SPEC_RESET, "reset values"));
        run_job(new_job(waiting_scene(scene_random, k), CONFIG_SPEC_RESET, "reset values"));
        pauses.delete();
        s = collision_scene(scene_random, k, pauses);
        j = new_job(s, CONFIG_SPEC_RESET, "reset values");
        foreach (pauses[p]) j.pause(pauses[p], 1);
        run_job(j);
      end
    endtask


    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------
    task main();
      vif.rst_n = 1'b0;
      vif.hresetn = 1'b0;
      errors = 0;
      armed = 0;
      epoch = 0;
      cycle = 0;
      last_progress = 0;
      next_job_id = 0;
      frames_checked = 0;
      core_frames = 0;
      ready_per_mille = 1000;
      ready_burst = 0;
      active_source = null;
      unconfirmed = null;
      stall_pending = 0;
      sampled_epoch = 0;
      sampled_rng_fire = 0;
      sampled_lbl_fire = 0;
      sampled_rng_wait = 0;
      sampled_stall = 0;
      sampled_label = 0;
      sampled_ready_low = 0;
      frame_cycles_max = 0;
      drain_cycles_max = 0;
      drain_frames = 0;
      measure_frame_cycles = 0;
      watching = 0;
      rest_due = 0;
      apply_count = 0;
      status_unchecked = 0;
      hresetn_asserted_at = 0;
      overflow_flag = 0;
      overflow_known = 1;
      expect_busy = -1;
      expect_configured = -1;
      expect_pending = -1;

      $timeformat(-9, 1, " ns", 12);
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("edge_multipliers=%d", edge_multipliers)) edge_multipliers = 12;
      count_preset = $value$plusargs("frame_count_start=%h", count_start);
      if (!count_preset) count_start = 0;
      wrap_seen = 0;
      if (edge_multipliers != 12 && edge_multipliers != 6)
        fail($sformatf("+edge_multipliers=%0d, expected 12 or 6", edge_multipliers));
      cadence_low = 0;
      clk_drive = (clk_period >= 10.0) ? $floor(0.2 * clk_period) : 1.0;
      hclk_drive = $floor(0.15 * hclk_period);
      time_limit_ns = 60.0e6;
      scene_random = new(seed);
      bench_random = new(seed + 1000);
      note($sformatf("seed %0d, clk %0.2f ns, hclk %0.2f ns, hclk phase %0.2f ns",
                     seed, clk_period, hclk_period, hclk_phase));

      run_watchdog();
      run_core_side();
      power_up();
      if ($test$plusargs("watch_srams")) find_watches();
      else note("SRAM port checks off, without +watch_srams");

      case (test_name)
        "workload":  test_workload();
        "random":    test_random();
        "merges":    test_merges();
        "stress":    test_stress();
        "malformed": test_malformed();
        "config":    test_config();
        "resets":    test_resets();
        "sweep":     test_sweep();
        "forwarding": test_forwarding();
        default:     fail({"unknown test ", test_name});
      endcase

      if (count_preset && wrap_seen != 2'b11)
        fail("FRAME_COUNT never read FFFF and then 0000 after the preset");

      finish_run();
    endtask

  endclass

endpackage
