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

  initial begin
    bench run = new(port);
    run.main();
  end

endmodule
