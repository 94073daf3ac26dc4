// ============================================================================
// ccl_config_cdc.sv : configuration snapshot from hclk to clk
// ============================================================================
module ccl_config_cdc (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  input  ccl_pkg::config_t  registers,
  input  logic              apply,
  output logic              apply_pending,
  output logic              core_configured,
  input  logic              clk,
  input  logic              rst_n,
  output ccl_pkg::config_t  cfg,
  output logic              cfg_valid,
  output logic              cfg_pending,
  input  logic              copy_ok
);

  import ccl_pkg::*;

  // ==========================================================================
  // Bus side (hclk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Applied set
  // --------------------------------------------------------------------------
  config_t applied;
  logic    applied_changed;
  logic    applied_clk;
  logic    start;

  // Open in reset too, as the gates of the register file
  ccl_clock_gate u_applied_gate (
    .clk         (hclk),
    .enable      (apply | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge hresetn) begin
    if (!hresetn) begin
      applied <= CONFIG_RESET;
    end else if (apply) begin
      applied <= registers;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      applied_changed <= 1'b1;
    end else begin
      applied_changed <= apply | (applied_changed & ~start);
    end
  end

  // --------------------------------------------------------------------------
  // Synchronized levels from the core
  // --------------------------------------------------------------------------
  logic request;
  logic acknowledge;
  logic acknowledge_seen;

  ccl_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  ccl_sync u_configured_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_valid),
    .q     (core_configured)
  );

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  // The holding register is loaded again only when the acknowledge has fallen
  // and at least four hclk cycles after the request fell or hresetn was
  // released. An acknowledge cleared by rst_n proves nothing about the
  // request, and the core's synchronizer may still pass the old one on.
  config_t    holding;
  logic       holding_clk;
  logic       loaded;
  logic [1:0] settle;

  assign start = ~loaded & ~request & ~acknowledge_seen & (settle == 2'd0)
               & (applied_changed | ~core_configured);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      loaded  <= 1'b0;
      request <= 1'b0;
      settle  <= 2'd3;
    end else begin
      if (start) begin
        loaded <= 1'b1;
      end else if (loaded & ~request) begin
        request <= 1'b1;
      end else if (request & acknowledge_seen) begin
        loaded  <= 1'b0;
        request <= 1'b0;
      end

      if (request) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Holding register, no reset
  ccl_clock_gate u_holding_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (start) begin : load_holding
      holding <= applied;
    end
  end

  // --------------------------------------------------------------------------
  // Apply pending
  // --------------------------------------------------------------------------
  // Cleared when the core acknowledges a transfer that began after the last
  // apply.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= apply
                     | (apply_pending & ~(request & acknowledge_seen & ~applied_changed));
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================
  logic request_seen;
  logic copy;
  logic cfg_clk;

  ccl_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Copy qualified by the synchronized request of the same transfer
  assign copy = request_seen & cfg_pending & copy_ok;

  ccl_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else if (copy) begin
      cfg <= holding;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid   <= 1'b0;
      cfg_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (copy) begin
        cfg_valid <= 1'b1;
      end
      cfg_pending <= request_seen & ~acknowledge & ~copy;
      acknowledge <= request_seen & (acknowledge | copy);
    end
  end

endmodule
