// ============================================================================
// ccl_jobs.sv : frame jobs and bus operations of the testbench
// ============================================================================
package ccl_jobs;

  import ccl_pkg::*;
  import ccl_model::*;
  import ccl_scenes::*;

  localparam int MAX_CANDIDATES = 8;
  localparam int KEPT_MISMATCHES = 8;

  typedef enum int {JOB_QUEUED, JOB_PASS_ONE, JOB_DRAIN, JOB_DONE, JOB_ABORTED} job_state_t;

  // ------------------------------------------------------------------------
  // One frame sent through the block, with every labelling it may legally get
  // ------------------------------------------------------------------------
  class frame_job;
    int         id;
    scene       input_scene;
    int         candidates;
    result      candidate [MAX_CANDIDATES];
    string      candidate_name [MAX_CANDIDATES];
    bit         forbidden [MAX_CANDIDATES];
    int         mismatch_count [MAX_CANDIDATES];
    string      mismatch_text [MAX_CANDIDATES][KEPT_MISMATCHES];

    int         gap_per_mille;
    int         pause_pixel [$];
    int         pause_cycles [$];
    bit         stall_free;
    int         stall_cycles;
    job_state_t state;
    int         next_pixel;
    int         labels_seen;
    longint     first_cycle;
    longint     last_pixel_cycle;
    longint     done_cycle;
    bit         source_paused;
    bit         ready_low_frame;
    bit         ready_low_drain;
    int         matched;
    int         nearest;
    int         frame_number;

    function new(int id, scene input_scene);
      this.id = id;
      this.input_scene = input_scene;
      candidates = 0;
      gap_per_mille = 0;
      stall_free = 0;
      stall_cycles = 0;
      state = JOB_QUEUED;
      next_pixel = 0;
      labels_seen = 0;
      first_cycle = 0;
      last_pixel_cycle = 0;
      done_cycle = 0;
      source_paused = 0;
      ready_low_frame = 0;
      ready_low_drain = 0;
      matched = -1;
      nearest = 0;
      frame_number = 0;
    endfunction

    function void add(config_t cfg, string name, bit is_forbidden = 0);
      if (candidates == MAX_CANDIDATES) $fatal(1, "too many candidates");
      candidate[candidates] = label_frame(input_scene, cfg);
      candidate_name[candidates] = name;
      forbidden[candidates] = is_forbidden;
      mismatch_count[candidates] = 0;
      candidates++;
    endfunction

    // The source withholds a pixel for some cycles, in pixel order
    function void pause(int pixel, int cycles);
      pause_pixel.push_back(pixel);
      pause_cycles.push_back(cycles);
    endfunction

    function result expected();
      return candidate[(matched >= 0) ? matched : nearest];
    endfunction

    function string describe();
      return $sformatf("frame %0d (%s)", id, input_scene.name);
    endfunction

    // Record one label against every candidate
    function void compare(int pixel, bit [15:0] seen);
      for (int c = 0; c < candidates; c++)
        if (candidate[c].label[pixel] != seen) begin
          if (mismatch_count[c] < KEPT_MISMATCHES)
            mismatch_text[c][mismatch_count[c]] =
              $sformatf("pixel %0d (row %0d, column %0d): expected %0d, seen %0d",
                        pixel, pixel / COLUMNS, pixel % COLUMNS, candidate[c].label[pixel], seen);
          mismatch_count[c]++;
        end
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // One AHB-Lite address phase
  // ------------------------------------------------------------------------
  class bus_op;
    bit [11:0] addr;
    bit        write;
    bit [2:0]  size;
    bit [31:0] data;
    bit [1:0]  trans;
    bit        sel;
    bit        ready;
    bit [31:0] rdata;

    function new(bit [11:0] addr, bit write, bit [31:0] data = 0, bit [2:0] size = 3'd2);
      this.addr = addr;
      this.write = write;
      this.data = data;
      this.size = size;
      trans = 2'b10;
      sel = 1'b1;
      ready = 1'b1;
      rdata = 0;
    endfunction

    function bit taken();
      return sel && ready && trans[1];
    endfunction
  endclass

endpackage
