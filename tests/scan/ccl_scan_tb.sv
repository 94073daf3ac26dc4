// ============================================================================
// ccl_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module ccl_scan_tb;

  localparam int CHAINS = 8;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        rng_ready;
  logic        lbl_valid;
  logic [15:0] lbl_data;
  logic        lbl_frame_start;
  logic        lbl_row_end;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Shift mode, both resets held inactive
  ccl dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .rng_valid       (1'b0),
    .rng_ready       (rng_ready),
    .rng_data        (32'd0),
    .lbl_valid       (lbl_valid),
    .lbl_ready       (1'b0),
    .lbl_data        (lbl_data),
    .lbl_frame_start (lbl_frame_start),
    .lbl_row_end     (lbl_row_end),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  int          length [CHAINS];
  int          longest;
  int          segment;
  int          cycles;
  int unsigned seed;
  bit          stream [CHAINS][$];

  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // Walking one, walking zero, random bits, then random bits to flush. The
  // lone bit sits at a different place in every chain, so that two crossed
  // chains show up as a length error.
  task automatic build_patterns();
    int unsigned state;
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    segment = longest + 16;
    cycles  = 3 * segment + longest + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9E37_79B9 + chain * 32'h85EB_CA6B + 1;
      for (int position = 0; position < segment; position++)
        stream[chain].push_back(position == lone_bit(chain));
      for (int position = 0; position < segment; position++)
        stream[chain].push_back(position != lone_bit(chain));
      while (stream[chain].size() < cycles)
        stream[chain].push_back(next_bit(state));
    end
  endtask

  function automatic int lone_bit(int chain);
    return 8 + 3 * chain;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  int  wrong [CHAINS];
  int  inverted [CHAINS];
  int  compared [CHAINS];
  int  first_wrong [CHAINS];
  int  first_known [CHAINS];
  int  measured [CHAINS];
  bit  failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) $fatal(1, "no traced length for chain %0d", chain);
      wrong[chain]       = 0;
      inverted[chain]    = 0;
      compared[chain]    = 0;
      first_wrong[chain] = -1;
      first_known[chain] = -1;
      measured[chain]    = -1;
    end
    build_patterns();

    // The strobe before edge k sees the bit that entered at edge k - length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = cycle;
        if (measured[chain] < 0 && observed === 1'b1 && cycle >= lone_bit(chain))
          measured[chain] = cycle - lone_bit(chain);
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (observed !== logic'(stream[chain][cycle - length[chain]])) begin
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle - length[chain];
            wrong[chain]++;
            if (observed === !stream[chain][cycle - length[chain]]) inverted[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      #20;
      clk  = 1'b1;
      hclk = 1'b1;
      #20;
      clk  = 1'b0;
      hclk = 1'b0;
    end

    // Report
    failed = 1'b0;
    $display("%5s  %6s  %9s  %11s  %8s  %5s  %s", "chain", "traced", "simulated", "first known",
             "compared", "wrong", "first wrong bit");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %9d  %11d  %8d  %5d  %0d", chain, length[chain], measured[chain],
               first_known[chain], compared[chain], wrong[chain], first_wrong[chain]);
      if (measured[chain] < 0) begin
        $error("chain %0d: the lone bit never arrived, the traced length is %0d", chain, length[chain]);
        failed = 1'b1;
      end else if (measured[chain] != length[chain]) begin
        $error("chain %0d: the lone bit took %0d cycles, the traced length is %0d",
               chain, measured[chain], length[chain]);
        failed = 1'b1;
      end
      if (wrong[chain] != 0 && inverted[chain] == compared[chain]) begin
        $error("chain %0d: all %0d bits arrive inverted", chain, compared[chain]);
        failed = 1'b1;
      end else if (wrong[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong, the first is bit %0d of the pattern",
               chain, wrong[chain], compared[chain], first_wrong[chain]);
        failed = 1'b1;
      end
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS: %0d chains, %0d shift cycles of 40 ns", CHAINS, cycles);
    $finish;
  end

endmodule
