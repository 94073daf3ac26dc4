// ============================================================================
// ccl_edge_unit.sv : links to the left and upper neighbours
// ============================================================================
module ccl_edge_unit #(
  parameter int EDGE_MULTIPLIERS = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Pipeline timing
  output logic              slot,
  input  logic              advance,

  // Stage 0
  input  logic              s0_valid,
  input  logic [15:0]       s0_range,
  input  logic [7:0]        s0_col,
  input  logic [5:0]        s0_row,

  // Stage 1 upper range from the range line buffer
  input  logic [15:0]       upper_range,

  input  ccl_pkg::config_t  cfg,

  // Stage 4
  output ccl_pkg::link_t    s4_link_left,
  output ccl_pkg::link_t    s4_link_up
);

  // --------------------------------------------------------------------------
  // Slot
  // --------------------------------------------------------------------------
  generate
    if (EDGE_MULTIPLIERS == 12) begin : g_full_rate
      assign slot = 1'b1;
    end else begin : g_half_rate
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= 1'b0;
        end else begin
          slot <= !slot;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage occupancy and neighbour presence
  // --------------------------------------------------------------------------
  logic [3:1] valid;
  logic [4:1] has_left;
  logic [4:1] has_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= '0;
      has_left <= '0;
      has_up   <= '0;
    end else if (advance) begin
      valid    <= {valid[2:1], s0_valid};
      has_left <= {has_left[3:1], s0_valid & (s0_col != 8'd0)};
      has_up   <= {has_up[3:1], s0_valid & (s0_row != 6'd0)};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic occupied;
  logic gate_enable;
  logic gated_clk;

  assign occupied = s0_valid | (|valid);

  generate
    if (EDGE_MULTIPLIERS == 12) begin : g_gate_full
      assign gate_enable = occupied & advance;
    end else begin : g_gate_half
      assign gate_enable = occupied & (advance | !slot);
    end
  endgenerate

  ccl_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1 ranges
  // --------------------------------------------------------------------------
  // Only pixels load these, so the left range is the previous pixel's even
  // when bubbles lie between them. The left neighbour is the previous pixel,
  // so its pair is put in order as the pixel enters stage 1, a stage ahead
  // of its products: at 125 MHz the compare, the select and a 16 by 16
  // product did not fit one cycle at the slow corner. The upper range comes
  // from the range line buffer in stage 1 and is ordered there.
  logic [15:0] range_pixel;
  logic [15:0] left_range_near;
  logic [15:0] left_range_far;
  logic [15:0] up_range_near;
  logic [15:0] up_range_far;

  always_ff @(posedge gated_clk) begin
    if (advance && s0_valid) begin
      range_pixel     <= s0_range;
      left_range_near <= (s0_range < range_pixel) ? s0_range : range_pixel;
      left_range_far  <= (s0_range < range_pixel) ? range_pixel : s0_range;
    end
  end

  assign up_range_near = (range_pixel < upper_range) ? range_pixel : upper_range;
  assign up_range_far  = (range_pixel < upper_range) ? upper_range : range_pixel;

  // --------------------------------------------------------------------------
  // Neighbour tests
  // --------------------------------------------------------------------------
  logic [15:0]    left_near;
  logic [31:0]    left_near_sin;
  logic [31:0]    left_near_cos;
  logic [31:0]    left_depth_strong;
  logic [31:0]    left_depth_weak;
  logic [15:0]    left_difference;
  logic [31:0]    left_rhs_strong;
  logic [31:0]    left_rhs_weak;
  ccl_pkg::link_t left_link;

  logic [15:0]    up_near;
  logic [31:0]    up_near_sin;
  logic [31:0]    up_near_cos;
  logic [31:0]    up_depth_strong;
  logic [31:0]    up_depth_weak;
  logic [15:0]    up_difference;
  logic [31:0]    up_rhs_strong;
  logic [31:0]    up_rhs_weak;
  ccl_pkg::link_t up_link;

  ccl_edge_test u_left (
    .clk             (gated_clk),
    .advance         (advance),
    .range_near      (left_range_near),
    .range_far       (left_range_far),
    .near            (left_near),
    .near_sin        (left_near_sin),
    .near_cos        (left_near_cos),
    .depth_strong    (left_depth_strong),
    .depth_weak      (left_depth_weak),
    .difference      (left_difference),
    .rhs_strong      (left_rhs_strong),
    .rhs_weak        (left_rhs_weak),
    .link            (left_link)
  );

  ccl_edge_test u_up (
    .clk             (gated_clk),
    .advance         (advance),
    .range_near      (up_range_near),
    .range_far       (up_range_far),
    .near            (up_near),
    .near_sin        (up_near_sin),
    .near_cos        (up_near_cos),
    .depth_strong    (up_depth_strong),
    .depth_weak      (up_depth_weak),
    .difference      (up_difference),
    .rhs_strong      (up_rhs_strong),
    .rhs_weak        (up_rhs_weak),
    .link            (up_link)
  );

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------
  generate
    if (EDGE_MULTIPLIERS == 12) begin : g_twelve

      assign left_near_sin     = left_near * cfg.sin_h;
      assign left_near_cos     = left_near * cfg.cos_h;
      assign left_depth_strong = cfg.k_strong * left_near;
      assign left_depth_weak   = cfg.k_weak * left_near;
      assign left_rhs_strong   = cfg.tan_strong * left_difference;
      assign left_rhs_weak     = cfg.tan_weak * left_difference;

      assign up_near_sin       = up_near * cfg.sin_v;
      assign up_near_cos       = up_near * cfg.cos_v;
      assign up_depth_strong   = cfg.k_strong * up_near;
      assign up_depth_weak     = cfg.k_weak * up_near;
      assign up_rhs_strong     = cfg.tan_strong * up_difference;
      assign up_rhs_weak       = cfg.tan_weak * up_difference;

    end else begin : g_six

      // Each multiplier serves the left neighbour in the cycle before a slot
      // and the upper one in the slot. The left products wait in registers
      // that are loaded again before every slot, so a stall repeats them.
      logic [15:0] near;
      logic [15:0] sine;
      logic [15:0] cosine;
      logic [15:0] difference;
      logic [31:0] product_sin;
      logic [31:0] product_cos;
      logic [31:0] product_strong;
      logic [31:0] product_weak;
      logic [31:0] product_rhs_strong;
      logic [31:0] product_rhs_weak;

      assign near       = slot ? up_near : left_near;
      assign sine       = slot ? cfg.sin_v : cfg.sin_h;
      assign cosine     = slot ? cfg.cos_v : cfg.cos_h;
      assign difference = slot ? up_difference : left_difference;

      assign product_sin        = near * sine;
      assign product_cos        = near * cosine;
      assign product_strong     = cfg.k_strong * near;
      assign product_weak       = cfg.k_weak * near;
      assign product_rhs_strong = cfg.tan_strong * difference;
      assign product_rhs_weak   = cfg.tan_weak * difference;

      always_ff @(posedge gated_clk) begin
        if (!slot) begin
          left_near_sin     <= product_sin;
          left_near_cos     <= product_cos;
          left_depth_strong <= product_strong;
          left_depth_weak   <= product_weak;
          left_rhs_strong   <= product_rhs_strong;
          left_rhs_weak     <= product_rhs_weak;
        end
      end

      assign up_near_sin     = product_sin;
      assign up_near_cos     = product_cos;
      assign up_depth_strong = product_strong;
      assign up_depth_weak   = product_weak;
      assign up_rhs_strong   = product_rhs_strong;
      assign up_rhs_weak     = product_rhs_weak;

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage 4 links
  // --------------------------------------------------------------------------
  assign s4_link_left = left_link & {2{has_left[4]}};
  assign s4_link_up   = up_link & {2{has_up[4]}};

endmodule
