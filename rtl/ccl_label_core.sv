// ============================================================================
// ccl_label_core.sv : label core of pass one and resolve
// ============================================================================
module ccl_label_core #(
  parameter int EDGE_MULTIPLIERS = 12
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  // pixel pipeline
  input  logic           slot,
  output logic           advance,
  input  logic           s0_valid,
  input  logic [7:0]     s0_col,
  input  logic [5:0]     s0_row,
  input  logic           s0_nonzero,
  input  ccl_pkg::link_t s4_link_left,
  input  ccl_pkg::link_t s4_link_up,
  // labels to the label store
  output logic           store_valid,
  output logic [9:0]     store_label,
  // sequencing
  output logic           pass1_done,
  input  logic           resolve_start,
  output logic           resolve_done,
  output logic [10:0]    labels_used,
  output logic [9:0]     classes,
  output logic           overflow,
  // pass-two table reads
  input  logic           p2_read,
  input  logic [9:0]     p2_label,
  output logic [9:0]     p2_final
);

  logic       labeler_clk;
  logic       labeler_enable;
  logic       resolve_clk;
  logic       resolve_enable;

  logic [7:0] store_col;
  logic       line_read;
  logic [7:0] line_read_col;
  logic [9:0] line_label;

  logic       labeler_read;
  logic [9:0] labeler_read_label;
  logic       labeler_write;
  logic [9:0] labeler_write_label;
  logic [9:0] labeler_write_parent;
  logic       labeler_write_seeded;

  logic       resolve_read;
  logic [9:0] resolve_read_label;
  logic       resolve_write;
  logic [9:0] resolve_write_label;
  logic [9:0] resolve_write_final;

  logic [9:0] entry_parent;
  logic       entry_seeded;
  logic [9:0] entry_final;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  ccl_clock_gate u_labeler_gate (
    .clk         (clk),
    .enable      (labeler_enable),
    .test_enable (scan_en),
    .gated_clk   (labeler_clk)
  );

  ccl_clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_enable),
    .test_enable (scan_en),
    .gated_clk   (resolve_clk)
  );

  // --------------------------------------------------------------------------
  // Pass one
  // --------------------------------------------------------------------------
  ccl_labeler #(
    .EDGE_MULTIPLIERS (EDGE_MULTIPLIERS)
  ) u_labeler (
    .clk                (labeler_clk),
    .rst_n              (rst_n),
    .enable             (labeler_enable),
    .slot               (slot),
    .advance            (advance),
    .s0_valid           (s0_valid),
    .s0_col             (s0_col),
    .s0_row             (s0_row),
    .s0_nonzero         (s0_nonzero),
    .s4_link_left       (s4_link_left),
    .s4_link_up         (s4_link_up),
    .store_valid        (store_valid),
    .store_label        (store_label),
    .store_col          (store_col),
    .line_read          (line_read),
    .line_read_col      (line_read_col),
    .line_label         (line_label),
    .table_read         (labeler_read),
    .table_read_label   (labeler_read_label),
    .entry_parent       (entry_parent),
    .entry_seeded       (entry_seeded),
    .table_write        (labeler_write),
    .table_write_label  (labeler_write_label),
    .table_write_parent (labeler_write_parent),
    .table_write_seeded (labeler_write_seeded),
    .pass1_done         (pass1_done),
    .labels_used        (labels_used),
    .overflow           (overflow)
  );

  ccl_label_line u_label_line (
    .clk         (clk),
    .read        (line_read),
    .read_col    (line_read_col),
    .read_label  (line_label),
    .write       (store_valid),
    .write_col   (store_col),
    .write_label (store_label)
  );

  // --------------------------------------------------------------------------
  // Equivalence table
  // --------------------------------------------------------------------------
  ccl_equiv_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .labeler_read         (labeler_read),
    .labeler_read_label   (labeler_read_label),
    .labeler_write        (labeler_write),
    .labeler_write_label  (labeler_write_label),
    .labeler_write_parent (labeler_write_parent),
    .labeler_write_seeded (labeler_write_seeded),
    .resolve_read         (resolve_read),
    .resolve_read_label   (resolve_read_label),
    .resolve_write        (resolve_write),
    .resolve_write_label  (resolve_write_label),
    .resolve_write_final  (resolve_write_final),
    .p2_read              (p2_read),
    .p2_label             (p2_label),
    .p2_final             (p2_final),
    .entry_parent         (entry_parent),
    .entry_seeded         (entry_seeded),
    .entry_final          (entry_final)
  );

  // --------------------------------------------------------------------------
  // Resolve
  // --------------------------------------------------------------------------
  ccl_resolve u_resolve (
    .clk               (resolve_clk),
    .rst_n             (rst_n),
    .enable            (resolve_enable),
    .start             (resolve_start),
    .labels_used       (labels_used),
    .table_read        (resolve_read),
    .table_read_label  (resolve_read_label),
    .entry_parent      (entry_parent),
    .entry_seeded      (entry_seeded),
    .entry_final       (entry_final),
    .table_write       (resolve_write),
    .table_write_label (resolve_write_label),
    .table_write_final (resolve_write_final),
    .done              (resolve_done),
    .classes           (classes)
  );

endmodule
