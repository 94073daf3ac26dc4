--- a/tb/ccl_scenes.sv
+++ b/tb/ccl_scenes.sv
@@ -573,6 +573,110 @@
   endfunction
 
   // ------------------------------------------------------------------------
+  // All-ones range code
+  // ------------------------------------------------------------------------
+  // Ranges near the top of the scale link strongly with each other and, read
+  // as a range, with the code itself, so that a design which takes the code
+  // for a return labels these scenes differently.
+  localparam bit [15:0] FAR_EDGE = 16'd65534;
+
+  function automatic void set_code(scene s, int row, int column, bit valid);
+    int p = row * COLUMNS + column;
+    s.word[p][15:0] = NO_RETURN_CODE;
+    s.word[p][16] = valid;
+  endfunction
+
+  function automatic bit is_code(scene s, int p);
+    return s.word[p][15:0] == NO_RETURN_CODE;
+  endfunction
+
+  function automatic int code_pixels(scene s, bit valid);
+    int count = 0;
+    for (int p = 0; p < PIXELS; p++)
+      if (is_code(s, p) && s.word[p][16] == valid) count++;
+    return count;
+  endfunction
+
+  // Copies with return_valid of every code pixel cleared, or inverted
+  function automatic scene code_twin(scene s, string name, bit invert);
+    scene other = s.copy(name);
+    for (int p = 0; p < PIXELS; p++)
+      if (is_code(s, p)) other.word[p][16] = invert ? !s.word[p][16] : 1'b0;
+    return other;
+  endfunction
+
+  // Returns at the code's value are moved one step down
+  function automatic void remove_code(scene s);
+    for (int p = 0; p < PIXELS; p++)
+      if (is_code(s, p) && s.word[p][16]) s.word[p][15:0] = FAR_EDGE;
+  endfunction
+
+  function automatic void sprinkle_code(scene s, random_source rnd, int per_mille);
+    for (int p = 0; p < PIXELS; p++)
+      if (rnd.per_mille(per_mille)) begin
+        s.word[p][15:0] = NO_RETURN_CODE;
+        s.word[p][16] = rnd.below(5) != 0;
+      end
+  endfunction
+
+  function automatic void far_bar(scene s, int row, int column, int rows, int columns);
+    for (int y = row; y < row + rows; y++)
+      for (int x = column; x < column + columns; x++) s.set_range(y, x, FAR_EDGE);
+  endfunction
+
+  // Code pixels at the frame's corners and edges, inside seeded classes and
+  // between pixels that would link through them. Each takes return_valid from
+  // first or second. The scene holds eighteen classes.
+  function automatic scene code_scene(bit first, bit second);
+    scene s = new($sformatf("all-ones code %0d%0d", first, second));
+
+    // row 0, columns 0 and 255
+    far_bar(s, 0, 0, 1, 8);
+    set_code(s, 0, 0, first);
+    set_code(s, 0, 4, second);
+    far_bar(s, 0, 248, 1, 8);
+    set_code(s, 0, 251, second);
+    set_code(s, 0, 255, first);
+
+    // columns 0 and 255 further down
+    far_bar(s, 8, 0, 13, 1);
+    far_bar(s, 8, 255, 13, 1);
+    set_code(s, 14, 0, first);
+    set_code(s, 18, 0, second);
+    set_code(s, 14, 255, first);
+    set_code(s, 18, 255, second);
+
+    // inside a seeded class of near ranges, which never links with the code
+    for (int y = 24; y <= 34; y++)
+      for (int x = 20; x <= 50; x++) s.set_range(y, x, NEAR_A);
+    set_code(s, 28, 30, first);
+    set_code(s, 28, 31, first);
+    set_code(s, 30, 40, second);
+    set_code(s, 33, 25, first);
+
+    // inside a seeded class of far ranges
+    far_bar(s, 24, 100, 11, 31);
+    set_code(s, 28, 110, first);
+    set_code(s, 29, 110, second);
+    set_code(s, 30, 120, first);
+
+    // splitting a row and a column in two
+    far_bar(s, 40, 150, 1, 21);
+    set_code(s, 40, 160, first);
+    far_bar(s, 40, 200, 16, 1);
+    set_code(s, 47, 200, first);
+
+    // a code row between far rows, and a code row that ends the frame
+    far_bar(s, 59, 0, 1, COLUMNS);
+    far_bar(s, 61, 0, 2, COLUMNS);
+    for (int x = 0; x < COLUMNS; x++) begin
+      set_code(s, 60, x, (x % 3 == 0) ? second : first);
+      set_code(s, 63, x, first);
+    end
+    return s;
+  endfunction
+
+  // ------------------------------------------------------------------------
   // Flag faults
   // ------------------------------------------------------------------------
   function automatic void set_flags(scene s, bit [1:0] kind);
--- a/tb/ccl_bench.sv
+++ b/tb/ccl_bench.sv
@@ -1625,6 +1625,115 @@
       end
     endtask
 
+    // ------------------------------------------------------------------------
+    // All-ones range code
+    // ------------------------------------------------------------------------
+    function int drain_of(frame_job j);
+      return int'(j.done_cycle - j.last_pixel_cycle);
+    endfunction
+
+    // The code takes no label, so a frame must drain as its twin does
+    task check_same_drain(frame_job j, frame_job twin);
+      if (j.state != JOB_DONE || twin.state != JOB_DONE) return;
+      if (drain_of(j) != drain_of(twin))
+        fail($sformatf("%s drained in %0d cycles and %s in %0d, with %0d labels used in both",
+                       j.describe(), drain_of(j), twin.describe(), drain_of(twin),
+                       j.expected().labels_used));
+    endtask
+
+    // What the model gives the directed scene, against the count made by hand
+    task check_code_result(frame_job j, frame_job twin, int classes);
+      result r = j.candidate[0];
+      int    wrong = 0;
+      if (code_pixels(j.input_scene, 1) == 0) fail($sformatf("%s holds no code with return_valid 1", j.describe()));
+      if (r.classes != classes)
+        fail($sformatf("model gives %s %0d classes, expected %0d", j.describe(), r.classes, classes));
+      if (r.labels_used != twin.candidate[0].labels_used || !r.same_labels(twin.candidate[0]))
+        fail($sformatf("model labels %s unlike %s", j.describe(), twin.describe()));
+      for (int p = 0; p < PIXELS; p++)
+        if (is_code(j.input_scene, p) && r.provisional[p] != 0) wrong++;
+      if (wrong > 0) fail($sformatf("model gives %0d code pixels of %s a label", wrong, j.describe()));
+    endtask
+
+    task test_allones();
+      scene     s;
+      scene     full;
+      scene     empty;
+      frame_job twin;
+      frame_job empty_job;
+      frame_job full_job;
+      frame_job jobs [$];
+
+      ready_per_mille = 1000;
+
+      // code placed by hand, with return_valid set on one half and then the other
+      s = code_scene(1'b1, 1'b0);
+      twin = new_job(code_twin(s, "all-ones code cleared", 1'b0), CONFIG_SPEC_RESET, "reset values");
+      jobs.push_back(new_job(s, CONFIG_SPEC_RESET, "reset values"));
+      jobs.push_back(new_job(code_twin(s, "all-ones code inverted", 1'b1), CONFIG_SPEC_RESET, "reset values", 150));
+      run_job(twin);
+      foreach (jobs[k]) begin
+        check_code_result(jobs[k], twin, 18);
+        run_job(jobs[k]);
+        check_same_drain(jobs[k], twin);
+      end
+
+      // every pixel carries the code, most with return_valid 1
+      full = new("all-ones code everywhere");
+      for (int p = 0; p < PIXELS; p++) begin
+        full.word[p][15:0] = NO_RETURN_CODE;
+        full.word[p][16] = scene_random.below(8) != 0;
+      end
+      empty = new("empty");
+      empty_job = new_job(empty, CONFIG_SPEC_RESET, "reset values");
+      full_job = new_job(full, CONFIG_SPEC_RESET, "reset values");
+      run_job(empty_job);
+      check_code_result(full_job, empty_job, 0);
+      run_job(full_job);
+      check_same_drain(full_job, empty_job);
+    endtask
+
+    // Random scenes with the code on some pixels. Resolve takes two cycles per
+    // label used, so every frame drains as the code-free first one does, plus
+    // two cycles for each label more.
+    task test_allones_random();
+      config_t  sets [4] = '{CONFIG_SPEC_RESET, CONFIG_A, CONFIG_B, CONFIG_C};
+      string    names [4] = '{"reset values", "set A", "set B", "set C"};
+      int       current = 0;
+      int       rate;
+      int       base;
+      frame_job reference;
+      scene     s;
+
+      if (!$value$plusargs("allones_per_mille=%d", rate)) rate = 20;
+      ready_per_mille = 1000;
+
+      s = random_scene(scene_random, 0);
+      remove_code(s);
+      reference = new_job(s, CONFIG_SPEC_RESET, "reset values");
+      if (reference.candidate[0].labels_used == 0) fail("reference frame allocates no label");
+      run_job(reference);
+      base = drain_of(reference) - 2 * reference.expected().labels_used;
+
+      for (int f = 1; f <= 4; f++) begin
+        frame_job j;
+        result    r;
+        int       pick = scene_random.below(4);
+        s = (f % 2 == 0) ? lidar_scene(scene_random, f) : random_scene(scene_random, f);
+        sprinkle_code(s, scene_random, rate);
+        if (code_pixels(s, 1) == 0) fail($sformatf("%s holds no code with return_valid 1", s.name));
+        if (pick != current) begin
+          program_set(sets[pick]);
+          current = pick;
+        end
+        j = new_job(s, sets[current], names[current], bench_random.below(300));
+        run_job(j);
+        r = j.expected();
+        if (j.state == JOB_DONE && r.labels_used > 0 && drain_of(j) != base + 2 * r.labels_used)
+          fail($sformatf("%s drained in %0d cycles with %0d labels used, expected %0d", j.describe(),
+                         drain_of(j), r.labels_used, base + 2 * r.labels_used));
+      end
+    endtask
 
     // ------------------------------------------------------------------------
     // Run selection
@@ -1700,6 +1809,8 @@
         "resets":    test_resets();
         "sweep":     test_sweep();
         "forwarding": test_forwarding();
+        "allones":   test_allones();
+        "allones_random": test_allones_random();
         default:     fail({"unknown test ", test_name});
       endcase
 
