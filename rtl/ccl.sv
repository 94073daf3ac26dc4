// ============================================================================
// ccl.sv : Mackinac-CCL range image cluster labeler
// ============================================================================
module ccl #(
  parameter int EDGE_MULTIPLIERS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Range stream
  input  logic        rng_valid,
  output logic        rng_ready,
  input  logic [31:0] rng_data,

  // Label stream
  output logic        lbl_valid,
  input  logic        lbl_ready,
  output logic [15:0] lbl_data,
  output logic        lbl_frame_start,
  output logic        lbl_row_end,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic core_rst_n;

  ccl_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  ccl_pkg::config_t cfg;
  logic             cfg_valid;
  logic             cfg_pending;
  logic             copy_ok;
  ccl_pkg::status_t frame_status;
  logic             status_valid;
  logic             core_busy;

  logic             slot;
  logic             advance;
  logic             capture_valid;
  logic             frame_begin;
  logic             frame_idle;
  logic             frame_done;
  logic             entry_valid;
  logic [7:0]       entry_col;
  logic [5:0]       entry_row;
  logic             s0_valid;
  logic [15:0]      s0_range;
  logic [7:0]       s0_col;
  logic [5:0]       s0_row;
  logic             s0_nonzero;
  logic [7:0]       start_errors;
  logic [7:0]       row_end_errors;
  logic [15:0]      upper_range;
  ccl_pkg::link_t   s4_link_left;
  ccl_pkg::link_t   s4_link_up;

  logic             store_valid;
  logic [9:0]       store_label;
  logic             store_complete;
  logic             pass1_done;
  logic             resolve_start;
  logic             resolve_done;
  logic [10:0]      labels_used;
  logic [9:0]       classes;
  logic             overflow;

  logic             pass2_start;
  logic             label_valid;
  logic [9:0]       label_data;
  logic             label_take;
  logic             p2_read;
  logic [9:0]       p2_label;
  logic [9:0]       p2_final;
  logic             frame_sent;

  // --------------------------------------------------------------------------
  // Bus and crossings
  // --------------------------------------------------------------------------
  ccl_bus u_bus (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .cfg_valid    (cfg_valid),
    .cfg_pending  (cfg_pending),
    .copy_ok      (copy_ok),
    .frame_status (frame_status),
    .status_valid (status_valid),
    .core_busy    (core_busy)
  );

  // --------------------------------------------------------------------------
  // Pass one datapath
  // --------------------------------------------------------------------------
  ccl_range_input u_range_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rng_valid      (rng_valid),
    .rng_ready      (rng_ready),
    .rng_data       (rng_data),
    .cfg_valid      (cfg_valid),
    .cfg_pending    (cfg_pending),
    .frame_idle     (frame_idle),
    .frame_done     (frame_done),
    .capture_valid  (capture_valid),
    .frame_begin    (frame_begin),
    .slot           (slot),
    .advance        (advance),
    .entry_valid    (entry_valid),
    .entry_col      (entry_col),
    .entry_row      (entry_row),
    .s0_valid       (s0_valid),
    .s0_range       (s0_range),
    .s0_col         (s0_col),
    .s0_row         (s0_row),
    .s0_nonzero     (s0_nonzero),
    .start_errors   (start_errors),
    .row_end_errors (row_end_errors)
  );

  ccl_range_line u_range_line (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .advance     (advance),
    .entry_valid (entry_valid),
    .entry_col   (entry_col),
    .entry_row   (entry_row),
    .s0_valid    (s0_valid),
    .s0_range    (s0_range),
    .s0_col      (s0_col),
    .upper_range (upper_range)
  );

  ccl_edge_unit #(
    .EDGE_MULTIPLIERS (EDGE_MULTIPLIERS)
  ) u_edge_unit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .advance      (advance),
    .s0_valid     (s0_valid),
    .s0_range     (s0_range),
    .s0_col       (s0_col),
    .s0_row       (s0_row),
    .upper_range  (upper_range),
    .cfg          (cfg),
    .s4_link_left (s4_link_left),
    .s4_link_up   (s4_link_up)
  );

  // --------------------------------------------------------------------------
  // Label core
  // --------------------------------------------------------------------------
  ccl_label_core #(
    .EDGE_MULTIPLIERS (EDGE_MULTIPLIERS)
  ) u_label_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .advance       (advance),
    .s0_valid      (s0_valid),
    .s0_col        (s0_col),
    .s0_row        (s0_row),
    .s0_nonzero    (s0_nonzero),
    .s4_link_left  (s4_link_left),
    .s4_link_up    (s4_link_up),
    .store_valid   (store_valid),
    .store_label   (store_label),
    .pass1_done    (pass1_done),
    .resolve_start (resolve_start),
    .resolve_done  (resolve_done),
    .labels_used   (labels_used),
    .classes       (classes),
    .overflow      (overflow),
    .p2_read       (p2_read),
    .p2_label      (p2_label),
    .p2_final      (p2_final)
  );

  // --------------------------------------------------------------------------
  // Label store and pass two
  // --------------------------------------------------------------------------
  ccl_label_store u_label_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .store_valid    (store_valid),
    .store_label    (store_label),
    .store_complete (store_complete),
    .read_start     (pass2_start),
    .label_valid    (label_valid),
    .label_data     (label_data),
    .label_take     (label_take)
  );

  ccl_pass_two u_pass_two (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (pass2_start),
    .label_valid     (label_valid),
    .label_data      (label_data),
    .label_take      (label_take),
    .p2_read         (p2_read),
    .p2_label        (p2_label),
    .p2_final        (p2_final),
    .lbl_valid       (lbl_valid),
    .lbl_ready       (lbl_ready),
    .lbl_data        (lbl_data),
    .lbl_frame_start (lbl_frame_start),
    .lbl_row_end     (lbl_row_end),
    .frame_sent      (frame_sent)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  ccl_frame_control u_frame_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_begin    (frame_begin),
    .capture_valid  (capture_valid),
    .rng_ready      (rng_ready),
    .start_errors   (start_errors),
    .row_end_errors (row_end_errors),
    .frame_idle     (frame_idle),
    .frame_done     (frame_done),
    .pass1_done     (pass1_done),
    .store_complete (store_complete),
    .resolve_start  (resolve_start),
    .resolve_done   (resolve_done),
    .labels_used    (labels_used),
    .classes        (classes),
    .overflow       (overflow),
    .pass2_start    (pass2_start),
    .frame_sent     (frame_sent),
    .copy_ok        (copy_ok),
    .core_busy      (core_busy),
    .frame_status   (frame_status),
    .status_valid   (status_valid)
  );

endmodule
