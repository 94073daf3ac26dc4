// ============================================================================
// ccl_range_line.sv : previous row's ranges
// ============================================================================
module ccl_range_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // Pixel entering stage 0
  input  logic        entry_valid,
  input  logic [7:0]  entry_col,
  input  logic [5:0]  entry_row,

  // Stage 0
  input  logic        s0_valid,
  input  logic [15:0] s0_range,
  input  logic [7:0]  s0_col,

  // Upper neighbour of the pixel in stage 1
  output logic [15:0] upper_range
);

  logic        read_enable;
  logic        s0_read;
  logic [15:0] read_data;
  logic [15:0] unused_dout;
  logic        s1_valid;
  logic [7:0]  s1_col;
  logic [15:0] s1_range;

  // The macro reads while the pixel sits in stage 0. Row 0 has no upper
  // neighbour and reads nothing.
  assign read_enable = advance & entry_valid & (entry_row != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_read  <= 1'b0;
      s1_valid <= 1'b0;
    end else if (advance) begin
      s0_read  <= read_enable;
      s1_valid <= s0_valid;
    end
  end

  // Capture
  always_ff @(posedge clk) begin
    if (advance && s0_read) begin
      upper_range <= read_data;
    end
  end

  // Write back from stage 1
  always_ff @(posedge clk) begin
    if (advance && s0_valid) begin
      s1_col   <= s0_col;
      s1_range <= s0_range;
    end
  end

  // Port B writes column x two pixels or more after the read of column x
  // issued on port A, so the two ports never meet on one address.
  ccl_sram_2p_256x16 u_memory (
    .clk    (clk),
    .a_ren  (read_enable),
    .a_wen  (1'b0),
    .a_addr (entry_col),
    .a_din  (16'd0),
    .a_dout (read_data),
    .b_ren  (1'b0),
    .b_wen  (advance & s1_valid),
    .b_addr (s1_col),
    .b_din  (s1_range),
    .b_dout (unused_dout)
  );

endmodule
