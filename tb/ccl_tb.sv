// ============================================================================
// ccl_tb.sv : top level of the self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module ccl_tb;

  import ccl_bench::*;

  ccl_bench_if port ();

  ccl dut (
    .clk             (port.clk),
    .rst_n           (port.rst_n),
    .hclk            (port.hclk),
    .hresetn         (port.hresetn),
    .rng_valid       (port.rng_valid),
    .rng_ready       (port.rng_ready),
    .rng_data        (port.rng_data),
    .lbl_valid       (port.lbl_valid),
    .lbl_ready       (port.lbl_ready),
    .lbl_data        (port.lbl_data),
    .lbl_frame_start (port.lbl_frame_start),
    .lbl_row_end     (port.lbl_row_end),
    .hsel            (port.hsel),
    .haddr           (port.haddr),
    .htrans          (port.htrans),
    .hwrite          (port.hwrite),
    .hsize           (port.hsize),
    .hwdata          (port.hwdata),
    .hready          (port.hready),
    .hreadyout       (port.hreadyout),
    .hrdata          (port.hrdata),
    .hresp           (port.hresp),
    .scan_en         (port.scan_en),
    .test_mode       (port.test_mode),
    .scan_in         (port.scan_in),
    .scan_out        (port.scan_out)
  );

  // Clocks from constant delay steps, since a delay computed at run time
  // makes Verilator 5.046 mis-schedule the design
  real         clk_period;
  real         hclk_period;
  real         hclk_phase;
  int unsigned seed;
  bench        run;

  // Steps of 10 ps, with the usual half periods in one step each
  task automatic wait_steps(int steps);
    case (steps)
      500:  begin #5;     return; end
      985:  begin #9.85;  return; end
      1000: begin #10;    return; end
      1065: begin #10.65; return; end
      default: ;
    endcase
    repeat (steps / 1000) #10;
    steps = steps % 1000;
    repeat (steps / 500) #5;
    steps = steps % 500;
    repeat (steps / 100) #1;
    steps = steps % 100;
    repeat (steps / 50) #0.5;
    steps = steps % 50;
    repeat (steps / 10) #0.1;
    steps = steps % 10;
    repeat (steps / 5) #0.05;
    repeat (steps % 5) #0.01;
  endtask

  initial begin
    int clk_half;
    int hclk_half;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 20.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hclk_phase = 3.3 + 0.17 * (seed % 7);
    clk_half = int'(clk_period * 50.0);
    hclk_half = int'(hclk_period * 50.0);
    port.clk = 1'b0;
    port.hclk = 1'b0;
    fork
      forever begin
        wait_steps(clk_half);
        port.clk = ~port.clk;
      end
      begin
        wait_steps(int'(hclk_phase * 100.0));
        forever begin
          wait_steps(hclk_half);
          port.hclk = ~port.hclk;
        end
      end
    join_none

    run = new(port);
    run.seed = seed;
    run.clk_period = clk_period;
    run.hclk_period = hclk_period;
    run.hclk_phase = hclk_phase;
    run.main();
  end

endmodule
