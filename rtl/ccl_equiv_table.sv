// ============================================================================
// ccl_equiv_table.sv : equivalence table and its port arbitration
// ============================================================================
module ccl_equiv_table (
  input  logic       clk,
  input  logic       rst_n,
  // pass one: reads on port A, writes on port B
  input  logic       labeler_read,
  input  logic [9:0] labeler_read_label,
  input  logic       labeler_write,
  input  logic [9:0] labeler_write_label,
  input  logic [9:0] labeler_write_parent,
  input  logic       labeler_write_seeded,
  // resolve
  input  logic       resolve_read,
  input  logic [9:0] resolve_read_label,
  input  logic       resolve_write,
  input  logic [9:0] resolve_write_label,
  input  logic [9:0] resolve_write_final,
  // pass two
  input  logic       p2_read,
  input  logic [9:0] p2_label,
  output logic [9:0] p2_final,
  // port A entry, two cycles after its read
  output logic [9:0] entry_parent,
  output logic       entry_seeded,
  output logic [9:0] entry_final
);

  // --------------------------------------------------------------------------
  // Entry layout
  // --------------------------------------------------------------------------
  localparam int PARENT_LSB = 0;
  localparam int SEEDED_BIT = 10;
  localparam int FINAL_LSB  = 16;

  logic        a_read;
  logic [9:0]  a_label;
  logic [31:0] a_word;
  logic        b_write;
  logic [9:0]  b_label;
  logic [31:0] b_word;
  logic [31:0] unused_b_word;
  logic [10:0] unused_a_bits;
  logic [1:0]  p2_pending;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // Pass one, resolve and pass two own the table in turn, so the ports are
  // shared by AND-OR selection without priority.
  assign a_read  = labeler_read | resolve_read | p2_read;
  assign a_label = ({10{labeler_read}} & labeler_read_label)
                 | ({10{resolve_read}} & resolve_read_label)
                 | ({10{p2_read}}      & p2_label);

  assign b_write = labeler_write | resolve_write;
  assign b_label = ({10{labeler_write}} & labeler_write_label)
                 | ({10{resolve_write}} & resolve_write_label);

  always_comb begin
    b_word = 32'd0;
    if (labeler_write) begin
      b_word[PARENT_LSB +: 10] = labeler_write_parent;
      b_word[SEEDED_BIT]       = labeler_write_seeded;
    end
    if (resolve_write) begin
      b_word[FINAL_LSB +: 10]  = resolve_write_final;
    end
  end

  ccl_sram_2p_1024x32 u_sram (
    .clk    (clk),
    .a_ren  (a_read),
    .a_wen  (1'b0),
    .a_addr (a_label),
    .a_din  (32'd0),
    .a_dout (a_word),
    .b_ren  (1'b0),
    .b_wen  (b_write),
    .b_addr (b_label),
    .b_din  (b_word),
    .b_dout (unused_b_word)
  );

  // --------------------------------------------------------------------------
  // Capture flops
  // --------------------------------------------------------------------------
  // Loaded every cycle straight from the macro pins. The read leaves little
  // of the period, so nothing may sit in front of these flops.
  always_ff @(posedge clk) begin
    entry_parent <= a_word[PARENT_LSB +: 10];
    entry_seeded <= a_word[SEEDED_BIT];
    entry_final  <= a_word[FINAL_LSB +: 10];
  end

  assign unused_a_bits = {a_word[31:26], a_word[15:11]};

  // --------------------------------------------------------------------------
  // Pass-two result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_pending <= 2'b00;
    end else begin
      p2_pending <= {p2_pending[0], p2_read};
    end
  end

  // Held at 0 between results so that no unknown macro output leaves the core
  assign p2_final = entry_final & {10{p2_pending[1]}};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_port_a_label_zero: assert property (@(posedge clk) disable iff (!rst_n) !(a_read && a_label == 10'd0));
  a_port_b_label_zero: assert property (@(posedge clk) disable iff (!rst_n) !(b_write && b_label == 10'd0));

  a_port_a_shared: assert property (@(posedge clk) disable iff (!rst_n)
    !(labeler_read && resolve_read) && !(labeler_read && p2_read) && !(resolve_read && p2_read));
  a_port_b_shared: assert property (@(posedge clk) disable iff (!rst_n) !(labeler_write && resolve_write));

  // Resolve and pass two use every read result
  a_resolve_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(resolve_read && b_write && resolve_read_label == b_label));
  a_p2_collision: assert property (@(posedge clk) disable iff (!rst_n) !(p2_read && b_write));

endmodule
