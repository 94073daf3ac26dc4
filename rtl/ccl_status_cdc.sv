// ============================================================================
// ccl_status_cdc.sv : status snapshot from clk to hclk
// ============================================================================
module ccl_status_cdc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  ccl_pkg::status_t  frame_status,
  input  logic              status_valid,
  input  logic              core_busy,
  input  logic              hclk,
  input  logic              hresetn,
  output ccl_pkg::status_t  snapshot,
  output logic              snapshot_new,
  output logic              busy
);

  import ccl_pkg::*;

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Newest status waiting to be sent
  // --------------------------------------------------------------------------
  status_t waiting;
  logic    waiting_valid;
  logic    waiting_clk;
  logic    start;

  ccl_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (status_valid),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (status_valid) begin
      waiting <= frame_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= status_valid | (waiting_valid & ~start);
    end
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  // The acknowledge synchronizer comes out of reset high, so after rst_n the
  // core side waits for the bus side to drop an acknowledge left from before.
  status_t holding;
  logic    holding_clk;
  logic    loaded;
  logic    request;
  logic    acknowledge;
  logic    acknowledge_seen;

  ccl_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = waiting_valid & ~loaded & ~request & ~acknowledge_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        loaded <= 1'b1;
      end else if (loaded & ~request) begin
        request <= 1'b1;
      end else if (request & acknowledge_seen) begin
        loaded  <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  // Holding register, no reset
  ccl_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (start) begin : load_holding
      holding <= waiting;
    end
  end

  // --------------------------------------------------------------------------
  // Busy level
  // --------------------------------------------------------------------------
  // Registered here so that a single flop feeds the bus side's synchronizer.
  logic busy_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_core <= 1'b0;
    end else begin
      busy_core <= core_busy;
    end
  end

  // ==========================================================================
  // Bus side (hclk)
  // ==========================================================================
  logic request_seen;
  logic copy;
  logic snapshot_clk;

  ccl_sync u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request),
    .q     (request_seen)
  );

  ccl_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy_core),
    .q     (busy)
  );

  // Copy qualified by the synchronized request of the same transfer
  assign copy = request_seen & ~acknowledge;

  // Open in reset too, as the gates of the register file
  ccl_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (copy | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot <= '0;
    end else if (copy) begin
      snapshot <= holding;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_new <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      snapshot_new <= copy;
      acknowledge  <= request_seen;
    end
  end

endmodule
