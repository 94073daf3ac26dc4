// ============================================================================
// ccl_edge_test.sv : angle and depth-jump tests of one neighbour
// ============================================================================
module ccl_edge_test (
  input  logic          clk,
  input  logic          advance,

  // Stage 1 ranges of the pixel and its neighbour, the nearer one first
  input  logic [15:0]   range_near,
  input  logic [15:0]   range_far,

  // Multiplier operands and products, loaded into stages 2 and 3 on advance
  output logic [15:0]   near,
  input  logic [31:0]   near_sin,
  input  logic [31:0]   near_cos,
  input  logic [31:0]   depth_strong,
  input  logic [31:0]   depth_weak,
  output logic [15:0]   difference,
  input  logic [31:0]   rhs_strong,
  input  logic [31:0]   rhs_weak,

  // Stage 4, not yet masked by the neighbour's presence
  output ccl_pkg::link_t link
);

  // --------------------------------------------------------------------------
  // Stage 1: the ranges in order
  // --------------------------------------------------------------------------
  // ccl_edge_unit orders them: the left pair as the pixel enters stage 1,
  // the upper pair in stage 1.
  logic [15:0] far;

  assign near = range_near;
  assign far  = range_far;

  // --------------------------------------------------------------------------
  // Stage 2: difference and depth tests
  // --------------------------------------------------------------------------
  logic [15:0] far_2;
  logic [15:0] jump_2;
  logic [27:0] lhs_2;
  logic [15:0] near_cos_2;
  logic [31:0] depth_strong_2;
  logic [31:0] depth_weak_2;
  logic        depth_ok_strong;
  logic        depth_ok_weak;

  always_ff @(posedge clk) begin
    if (advance) begin
      far_2          <= far;
      jump_2         <= far - near;
      lhs_2          <= 28'(near_sin >> 4);
      near_cos_2     <= 16'(near_cos >> 16);
      depth_strong_2 <= depth_strong;
      depth_weak_2   <= depth_weak;
    end
  end

  // Never below 0, because cos is below 1.0
  assign difference = far_2 - near_cos_2;

  assign depth_ok_strong = {4'd0, jump_2, 12'd0} <= depth_strong_2;
  assign depth_ok_weak   = {4'd0, jump_2, 12'd0} <= depth_weak_2;

  // --------------------------------------------------------------------------
  // Stage 3: angle tests
  // --------------------------------------------------------------------------
  logic [27:0] lhs_3;
  logic [31:0] rhs_strong_3;
  logic [31:0] rhs_weak_3;
  logic        depth_ok_strong_3;
  logic        depth_ok_weak_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      lhs_3             <= lhs_2;
      rhs_strong_3      <= rhs_strong;
      rhs_weak_3        <= rhs_weak;
      depth_ok_strong_3 <= depth_ok_strong;
      depth_ok_weak_3   <= depth_ok_weak;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: link code
  // --------------------------------------------------------------------------
  // Strong code first, then weak
  always_ff @(posedge clk) begin
    if (advance) begin
      link <= {({4'd0, lhs_3} > rhs_strong_3) & depth_ok_strong_3,
               ({4'd0, lhs_3} > rhs_weak_3) & depth_ok_weak_3};
    end
  end

endmodule
