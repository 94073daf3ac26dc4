// ============================================================================
// ccl_reset_sync.sv : core reset synchronizer
// ============================================================================
module ccl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released after two clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Held inactive in test so that scan controls every flop
  assign rst_sync_n = stage2 | test_mode;

endmodule
