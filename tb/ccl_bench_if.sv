// ============================================================================
// ccl_bench_if.sv : port signals shared by the testbench and the design
// ============================================================================
`timescale 1ns/1ps

interface ccl_bench_if;
  logic        clk;
  // Both resets start high and fall at time 0, so that a two-state start
  // sees the falling edge that clears the flops before the first clock edge
  logic        rst_n = 1'b1;
  logic        hclk;
  logic        hresetn = 1'b1;
  logic        rng_valid;
  logic        rng_ready;
  logic [31:0] rng_data;
  logic        lbl_valid;
  logic        lbl_ready;
  logic [15:0] lbl_data;
  logic        lbl_frame_start;
  logic        lbl_row_end;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
endinterface
