// ============================================================================
// ccl_resolve.sv : flattening and renumbering between the passes
// ============================================================================
module ccl_resolve (
  input  logic        clk,
  input  logic        rst_n,
  output logic        enable,
  input  logic        start,
  input  logic [10:0] labels_used,
  // equivalence table
  output logic        table_read,
  output logic [9:0]  table_read_label,
  input  logic [9:0]  entry_parent,
  input  logic        entry_seeded,
  input  logic [9:0]  entry_final,
  output logic        table_write,
  output logic [9:0]  table_write_label,
  output logic [9:0]  table_write_final,
  // result
  output logic        done,
  output logic [9:0]  classes
);

  // A label is read in an even cycle, its parent in the odd cycle three later
  // and its final number written three cycles after that. Labels follow each
  // other every two cycles, so the ports never meet on one address.

  typedef struct packed {
    logic       valid;
    logic [9:0] label;
    logic       root;
    logic       seeded;
    logic [9:0] parent;
  } visit_t;

  logic        busy;
  logic        spacing;
  logic [10:0] next_label;
  logic        issue;
  logic        all_issued;
  logic        pipeline_empty;

  logic       read_valid1;
  logic [9:0] read_label1;
  logic       read_valid2;
  logic [9:0] read_label2;
  visit_t     visit3;
  visit_t     visit4;
  visit_t     visit5;
  visit_t     looked_up;

  logic [9:0] previous_label;
  logic [9:0] previous_final;
  logic [9:0] final_label;
  logic       numbered;

  // --------------------------------------------------------------------------
  // Label issue
  // --------------------------------------------------------------------------
  assign all_issued = next_label > labels_used;
  assign issue      = busy && !spacing && !all_issued;

  assign pipeline_empty = !read_valid1 && !read_valid2 && !visit3.valid
                       && !visit4.valid && !visit5.valid && !table_write;

  // --------------------------------------------------------------------------
  // Root test on the label's own entry
  // --------------------------------------------------------------------------
  always_comb begin
    looked_up        = '0;
    looked_up.valid  = read_valid2;
    looked_up.label  = read_label2;
    looked_up.parent = entry_parent;
    looked_up.root   = entry_parent == read_label2;
    looked_up.seeded = entry_seeded;
  end

  // --------------------------------------------------------------------------
  // Final number
  // --------------------------------------------------------------------------
  // Seeded roots are numbered in label order. The previous label's number is
  // still on its way to the table when it is read as a parent, so it is taken
  // from the register instead.
  assign numbered = visit5.valid && visit5.root && visit5.seeded;

  always_comb begin
    if (visit5.root) begin
      final_label = visit5.seeded ? classes + 10'd1 : 10'd0;
    end else if (visit5.parent == previous_label) begin
      final_label = previous_final;
    end else begin
      final_label = entry_final;
    end
  end

  // --------------------------------------------------------------------------
  // Table ports
  // --------------------------------------------------------------------------
  assign table_read       = issue || (visit3.valid && !visit3.root);
  assign table_read_label = issue ? next_label[9:0] : visit3.parent;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      spacing           <= 1'b0;
      next_label        <= 11'd1;
      read_valid1       <= 1'b0;
      read_label1       <= 10'd0;
      read_valid2       <= 1'b0;
      read_label2       <= 10'd0;
      visit3            <= '0;
      visit4            <= '0;
      visit5            <= '0;
      previous_label    <= 10'd0;
      previous_final    <= 10'd0;
      table_write       <= 1'b0;
      table_write_label <= 10'd0;
      table_write_final <= 10'd0;
      classes           <= 10'd0;
      done              <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy           <= 1'b1;
        spacing        <= 1'b0;
        next_label     <= 11'd1;
        classes        <= 10'd0;
        previous_label <= 10'd0;
      end else if (busy && all_issued && pipeline_empty) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        spacing <= issue;
        if (issue) begin
          next_label <= next_label + 11'd1;
        end
      end

      read_valid1 <= issue;
      read_label1 <= next_label[9:0];
      read_valid2 <= read_valid1;
      read_label2 <= read_label1;

      visit3 <= looked_up;
      visit4 <= visit3;
      visit5 <= visit4;

      if (numbered) begin
        classes <= classes + 10'd1;
      end

      table_write       <= visit5.valid;
      table_write_label <= visit5.label;
      table_write_final <= final_label;
      if (visit5.valid) begin
        previous_label <= visit5.label;
        previous_final <= final_label;
      end
    end
  end

  assign enable = start || busy || done;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_parent_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid2 && entry_parent > read_label2));
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
