// ============================================================================
// ccl_pass_two.sv : final label mapping and label stream
// ============================================================================
module ccl_pass_two (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  // Provisional labels from the label store
  input  logic        label_valid,
  input  logic [9:0]  label_data,
  output logic        label_take,

  // Final labels from the equivalence table, two cycles after the read
  output logic        p2_read,
  output logic [9:0]  p2_label,
  input  logic [9:0]  p2_final,

  // Label stream
  output logic        lbl_valid,
  input  logic        lbl_ready,
  output logic [15:0] lbl_data,
  output logic        lbl_frame_start,
  output logic        lbl_row_end,
  output logic        frame_sent
);

  // Covers the two read stages and the output register at full rate
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [9:0] label;
    logic       first;
    logic       row_end;
    logic       last;
  } entry_t;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic        active;
  logic [13:0] pixel;
  logic        read_valid_1;
  logic        read_valid_2;
  logic [2:0]  fifo_count;
  logic        room;
  logic        fifo_empty;
  logic        gated_clk;

  assign room       = ({1'b0, fifo_count} + {3'd0, read_valid_1} + {3'd0, read_valid_2}) < 4'(FIFO_DEPTH);
  assign label_take = active & label_valid & room;
  assign p2_read    = label_take & (label_data != 10'd0);
  assign p2_label   = label_data;

  ccl_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | active | read_valid_1 | read_valid_2 | !fifo_empty),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pixel  <= '0;
    end else if (start) begin
      active <= 1'b1;
      pixel  <= '0;
    end else if (label_take) begin
      pixel <= pixel + 14'd1;
      if (pixel == 14'h3FFF) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table read stages
  // --------------------------------------------------------------------------
  entry_t read_entry_1;
  entry_t read_entry_2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= label_take;
      read_valid_2 <= read_valid_1;
    end
  end

  // Label 0 stays 0 and is never looked up
  always_ff @(posedge gated_clk) begin
    if (label_take) begin
      read_entry_1.label   <= label_data;
      read_entry_1.first   <= pixel == 14'd0;
      read_entry_1.row_end <= pixel[7:0] == 8'hFF;
      read_entry_1.last    <= pixel == 14'h3FFF;
    end
    if (read_valid_1) begin
      read_entry_2 <= read_entry_1;
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------
  entry_t     fifo [FIFO_DEPTH];
  entry_t     fifo_head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       output_load;
  logic       pop;

  assign fifo_count  = write_pointer - read_pointer;
  assign fifo_empty  = write_pointer == read_pointer;
  assign fifo_head   = fifo[read_pointer[1:0]];
  assign output_load = lbl_ready | !lbl_valid;
  assign pop         = output_load & !fifo_empty;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (read_valid_2) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid_2) begin
      fifo[write_pointer[1:0]].label   <= (read_entry_2.label == 10'd0) ? 10'd0 : p2_final;
      fifo[write_pointer[1:0]].first   <= read_entry_2.first;
      fifo[write_pointer[1:0]].row_end <= read_entry_2.row_end;
      fifo[write_pointer[1:0]].last    <= read_entry_2.last;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic lbl_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_valid       <= 1'b0;
      lbl_data        <= '0;
      lbl_frame_start <= 1'b0;
      lbl_row_end     <= 1'b0;
      lbl_last        <= 1'b0;
    end else if (output_load) begin
      lbl_valid <= !fifo_empty;
      if (!fifo_empty) begin
        lbl_data        <= {6'd0, fifo_head.label};
        lbl_frame_start <= fifo_head.first;
        lbl_row_end     <= fifo_head.row_end;
        lbl_last        <= fifo_head.last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= lbl_valid & lbl_ready & lbl_last;
    end
  end

endmodule
