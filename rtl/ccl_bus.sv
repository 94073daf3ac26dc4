// ============================================================================
// ccl_bus.sv : bus interface and clock domain crossings
// ============================================================================
module ccl_bus (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic [31:0]       hrdata,
  output logic              hresp,
  input  logic              clk,
  input  logic              rst_n,
  output ccl_pkg::config_t  cfg,
  output logic              cfg_valid,
  output logic              cfg_pending,
  input  logic              copy_ok,
  input  ccl_pkg::status_t  frame_status,
  input  logic              status_valid,
  input  logic              core_busy
);

  ccl_pkg::config_t registers;
  ccl_pkg::status_t snapshot;
  logic             apply;
  logic             apply_pending;
  logic             core_configured;
  logic             snapshot_new;
  logic             busy;

  ccl_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .registers       (registers),
    .apply           (apply),
    .apply_pending   (apply_pending),
    .core_configured (core_configured),
    .core_busy       (busy),
    .snapshot        (snapshot),
    .snapshot_new    (snapshot_new)
  );

  ccl_config_cdc u_config_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .registers       (registers),
    .apply           (apply),
    .apply_pending   (apply_pending),
    .core_configured (core_configured),
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .cfg_pending     (cfg_pending),
    .copy_ok         (copy_ok)
  );

  ccl_status_cdc u_status_cdc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_status    (frame_status),
    .status_valid    (status_valid),
    .core_busy       (core_busy),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .snapshot        (snapshot),
    .snapshot_new    (snapshot_new),
    .busy            (busy)
  );

endmodule
