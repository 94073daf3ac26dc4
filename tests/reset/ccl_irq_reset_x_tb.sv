// ============================================================================
// ccl_irq_reset_x_tb.sv : reset from an unknown start, with irq
// ============================================================================
`timescale 1ns/1ps

module ccl_irq_reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int WINDOW       = 600;
  localparam int READY_LIMIT  = 200;
  localparam int STALL_CYCLES = 100;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        lbl_ready = 1'b0;
  logic        rng_ready;
  logic        lbl_valid;
  logic [15:0] lbl_data;
  logic        lbl_frame_start;
  logic        lbl_row_end;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // Functional mode with both streams idle. The label sink stalls through
  // reset and for a while after, so that an output flop without reset would
  // hold its unknown value instead of loading a known one.
  ccl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rng_valid       (1'b0),
    .rng_ready       (rng_ready),
    .rng_data        (32'd0),
    .lbl_valid       (lbl_valid),
    .lbl_ready       (lbl_ready),
    .lbl_data        (lbl_data),
    .lbl_frame_start (lbl_frame_start),
    .lbl_row_end     (lbl_row_end),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // hclk is offset from clk so that the two never share an edge
  always #5 clk = ~clk;

  initial begin
    #7;
    forever begin
      hclk = 1'b1;
      #10;
      hclk = 1'b0;
      #10;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  bit core_released;
  bit bus_released;
  int ready_cycle = -1;

  // Both fall at time 0 and rise after exactly four periods of their own
  // clock, which leaves four rising edges inside each. hresetn rises 13 ns
  // after an hclk edge, as the bus would release it.
  initial begin
    rst_n = 1'b0;
    #(RESET_CYCLES * 10);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    #(RESET_CYCLES * 20);
    hresetn = 1'b1;
    bus_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------
  // Samples fall 1 ns after both resets fall, when the asynchronous resets
  // must have acted, then at each falling edge of the output's own clock to
  // the end of the window
  typedef struct {
    string name;
    int    samples;
    int    unknown;
    time   first;
  } watch_t;

  watch_t watches [$];
  int     scan_unknown;
  int     scan_samples;

  function automatic void sample(int index, logic [31:0] value);
    watches[index].samples++;
    if ($isunknown(value)) begin
      watches[index].unknown++;
      if (watches[index].unknown == 1) watches[index].first = $time;
    end
  endfunction

  string names [9] = '{"rng_ready", "lbl_valid", "lbl_frame_start", "lbl_row_end", "lbl_data",
                       "hreadyout", "hresp", "hrdata", "irq"};

  initial foreach (names[index]) watches.push_back('{names[index], 0, 0, 0});

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  int core_cycles;

  task automatic sample_core();
    sample(0, 32'(rng_ready));
    sample(1, 32'(lbl_valid));
    sample(2, 32'(lbl_frame_start));
    sample(3, 32'(lbl_row_end));
    sample(4, 32'(lbl_data));
    scan_samples++;
    if ($isunknown(scan_out)) scan_unknown++;
  endtask

  task automatic sample_bus();
    sample(5, 32'(hreadyout));
    sample(6, 32'(hresp));
    sample(7, hrdata);
    sample(8, 32'(irq));
  endtask

  initial begin
    #1;
    sample_core();
    sample_bus();
  end

  always @(negedge clk) begin
    sample_core();
    if (core_released) begin
      core_cycles++;
      if (ready_cycle < 0 && rng_ready === 1'b1) ready_cycle = core_cycles;
      if (core_cycles == STALL_CYCLES) lbl_ready = 1'b1;
    end
  end

  always @(negedge hclk) sample_bus();

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  int errors;

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    data   = hrdata;
  endtask

  task automatic check_read(input string name, input logic [11:0] address,
                            input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit          good;
    read(address, data);
    good = !$isunknown(data) && ((data & mask) === (expected & mask));
    $display("  %s 0x%03h  %h  expected %h under mask %h  %s", pad(name, 12), address, data, expected, mask,
             good ? "ok" : "WRONG");
    if (!good) begin
      $error("read of %s gave %h", name, data);
      errors++;
    end
  endtask

  task automatic read_registers();
    check_read("CONTROL",     12'h000, 32'h0000_0000, 32'hFFFF_FFFF);
    check_read("STATUS",      12'h004, 32'h0000_0000, 32'hFFFF_FFFC);
    check_read("BEAM_H",      12'h008, 32'hFFFF_0190, 32'hFFFF_FFFF);
    check_read("BEAM_V",      12'h00C, 32'hFFFE_01CA, 32'hFFFF_FFFF);
    check_read("STRONG",      12'h010, 32'h00CD_02D2, 32'hFFFF_FFFF);
    check_read("WEAK",        12'h014, 32'h0266_0166, 32'hFFFF_FFFF);
    check_read("FRAME_COUNT", 12'h018, 32'h0000_0000, 32'hFFFF_FFFF);
    check_read("LABELS",      12'h01C, 32'h0000_0000, 32'hFFFF_FFFF);
    check_read("ERRORS",      12'h020, 32'h0000_0000, 32'hFFFF_FFFF);
    check_read("IRQ_ENABLE",  12'h024, 32'h0000_0000, 32'hFFFF_FFFF);
    check_read("unmapped",    12'h040, 32'h0000_0000, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    errors = 0;
    wait (bus_released);
    $display("reads from the first hclk cycle after hresetn:");
    read_registers();

    // Once the core holds its snapshot, STATUS shows CONFIGURED alone
    wait (core_released);
    fork
      wait (ready_cycle >= 0);
      repeat (READY_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (ready_cycle < 0) begin
      $error("rng_ready stayed low for %0d clk cycles after rst_n", READY_LIMIT);
      errors++;
    end else begin
      repeat (8) @(posedge hclk);
      $display("reads after rng_ready rose:");
      check_read("STATUS", 12'h004, 32'h0000_0002, 32'hFFFF_FFFF);
      read_registers();
    end

    wait (core_cycles >= WINDOW);
    report();
  end

  task automatic report();
    $display("%s %7s %7s  %s", pad("output", 16), "samples", "unknown", "first unknown (ns)");
    foreach (watches[index]) begin
      $display("%s %7d %7d  %0d", pad(watches[index].name, 16), watches[index].samples,
               watches[index].unknown, watches[index].unknown ? watches[index].first : 0);
      if (watches[index].unknown != 0) begin
        $error("%s unknown in %0d of %0d samples", watches[index].name,
               watches[index].unknown, watches[index].samples);
        errors++;
      end
    end
    $display("%s %7d %7d  not required in functional mode", pad("scan_out", 16), scan_samples, scan_unknown);
    if (lbl_data !== 16'd0 || lbl_valid !== 1'b0) begin
      $error("label stream not idle after reset: lbl_valid %b lbl_data %h", lbl_valid, lbl_data);
      errors++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $error("hreadyout %b and hresp %b after reset", hreadyout, hresp);
      errors++;
    end
    if (irq !== 1'b0) begin
      $error("irq %b with both interrupts disabled", irq);
      errors++;
    end
    if (errors) $display("RESET FAIL: %0d checks failed", errors);
    else $display("RESET PASS: known through reset and %0d clk cycles after, rng_ready high from cycle %0d",
                  WINDOW, ready_cycle);
    $finish;
  endtask

endmodule
