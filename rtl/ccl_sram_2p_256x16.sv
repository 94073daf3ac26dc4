// ============================================================================
// ccl_sram_2p_256x16.sv : two-port 256x16 macro wrapper
// ============================================================================
module ccl_sram_2p_256x16 (
  input  logic        clk,
  input  logic        a_ren,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,
  input  logic        b_ren,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_din,
  output logic [15:0] b_dout
);

  // Delay inputs tied high as the macro's datasheet requires, BIST off, masks on
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_ren | a_wen),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_ren | b_wen),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
