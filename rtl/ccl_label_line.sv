// ============================================================================
// ccl_label_line.sv : label line buffer of the previous row
// ============================================================================
module ccl_label_line (
  input  logic       clk,
  input  logic       read,
  input  logic [7:0] read_col,
  output logic [9:0] read_label,
  input  logic       write,
  input  logic [7:0] write_col,
  input  logic [9:0] write_label
);

  logic [15:0] read_word;
  logic [15:0] unused_write_port;
  logic [5:0]  unused_read_bits;

  // Port A reads, port B writes
  ccl_sram_2p_256x16 u_sram (
    .clk    (clk),
    .a_ren  (read),
    .a_wen  (1'b0),
    .a_addr (read_col),
    .a_din  (16'd0),
    .a_dout (read_word),
    .b_ren  (1'b0),
    .b_wen  (write),
    .b_addr (write_col),
    .b_din  ({6'd0, write_label}),
    .b_dout (unused_write_port)
  );

  assign unused_read_bits = read_word[15:10];

  // Capture flop at the macro pins, loaded every cycle
  always_ff @(posedge clk) begin
    read_label <= read_word[9:0];
  end

endmodule
