// ============================================================================
// ccl_range_input.sv : range stream skid buffer and frame position
// ============================================================================
module ccl_range_input (
  input  logic        clk,
  input  logic        rst_n,

  // Range stream, bits 31:19 reserved
  input  logic        rng_valid,
  output logic        rng_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rng_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Frame sequence
  input  logic        cfg_valid,
  input  logic        cfg_pending,
  input  logic        frame_idle,
  input  logic        frame_done,
  output logic        capture_valid,
  output logic        frame_begin,

  // Pixel entering stage 0 in a cycle with advance
  input  logic        slot,
  input  logic        advance,
  output logic        entry_valid,
  output logic [7:0]  entry_col,
  output logic [5:0]  entry_row,

  // Stage 0
  output logic        s0_valid,
  output logic [15:0] s0_range,
  output logic [7:0]  s0_col,
  output logic [5:0]  s0_row,
  output logic        s0_nonzero,

  // Format faults of the current frame
  output logic [7:0]  start_errors,
  output logic [7:0]  row_end_errors
);

  localparam int BUFFER_DEPTH = 4;

  typedef struct packed {
    logic [15:0] range;
    logic        nonzero;
    logic [13:0] position;
  } pixel_t;

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  logic [15:0] capture_range;
  logic        capture_return;
  logic        capture_start;
  logic        capture_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rng_valid & rng_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rng_ready) begin
      capture_range   <= rng_data[15:0];
      capture_return  <= rng_data[16];
      capture_start   <= rng_data[17];
      capture_row_end <= rng_data[18];
    end
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  logic [13:0] position;
  logic        frame_full;
  logic        last_pixel;

  assign last_pixel  = position == 14'h3FFF;
  assign frame_begin = capture_valid & (position == 14'd0);

  // The count wraps to pixel 0 after the last pixel, so the next frame starts there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      frame_full <= 1'b0;
    end else begin
      if (capture_valid) begin
        position <= position + 14'd1;
      end
      if (capture_valid & last_pixel) begin
        frame_full <= 1'b1;
      end else if (frame_done) begin
        frame_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Format checks
  // --------------------------------------------------------------------------
  logic start_error;
  logic row_end_error;

  assign start_error   = capture_start ^ (position == 14'd0);
  assign row_end_error = capture_row_end ^ (position[7:0] == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_errors   <= '0;
      row_end_errors <= '0;
    end else if (capture_valid) begin
      if (position == 14'd0) begin
        start_errors   <= {7'd0, start_error};
        row_end_errors <= {7'd0, row_end_error};
      end else begin
        if (start_error && start_errors != 8'hFF) begin
          start_errors <= start_errors + 8'd1;
        end
        if (row_end_error && row_end_errors != 8'hFF) begin
          row_end_errors <= row_end_errors + 8'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  pixel_t     captured;
  pixel_t     buffer [BUFFER_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       buffer_empty;
  logic       push;
  logic       pop;
  pixel_t     head;

  assign captured.range    = capture_return ? capture_range : 16'd0;
  assign captured.nonzero  = capture_return & (capture_range != 16'd0);
  assign captured.position = position;

  assign buffer_empty = count == 3'd0;
  assign entry_valid  = capture_valid | !buffer_empty;
  assign head         = buffer_empty ? captured : buffer[read_pointer];
  assign entry_col    = head.position[7:0];
  assign entry_row    = head.position[13:8];

  // A captured pixel goes straight to stage 0 when nothing waits ahead of it
  assign pop        = advance & !buffer_empty;
  assign push       = capture_valid & !(advance & buffer_empty);
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= captured;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // rng_ready is decided a cycle ahead, so it assumes a word arrives in every
  // cycle it is high. That keeps room for every word already on its way and
  // never lets a word past pixel 16,383 of the frame in.
  //
  // Pixel 16,383 is taken only when nothing waits ahead of it and an advance
  // has shown that its upper root is known, and only in the cycle before a
  // slot. It then enters stage 0 one cycle after its transfer, so the drain
  // does not depend on earlier stalls or gaps in the stream.
  logic [14:0] taken_bound;
  logic        room;
  logic        last_seen_ready;
  logic        last_ready;
  logic        last_allowed;
  logic        within_frame;
  logic        configured;
  logic        ready_next;

  assign taken_bound  = {1'b0, position} + {14'd0, capture_valid} + {14'd0, rng_ready};
  assign room         = ({1'b0, count_next} + {3'd0, rng_ready}) < 4'(BUFFER_DEPTH);
  assign last_ready   = last_seen_ready | (advance & !entry_valid & last_pixel);
  assign last_allowed = last_pixel & !capture_valid & !rng_ready & last_ready & slot;
  assign within_frame = !frame_full & ((taken_bound < 15'h3FFF) | last_allowed);
  assign configured   = cfg_valid & !(cfg_pending & frame_idle & !capture_valid);
  assign ready_next   = room & within_frame & configured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen_ready <= 1'b0;
    end else begin
      last_seen_ready <= last_ready & !(capture_valid & last_pixel);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_ready <= 1'b0;
    end else begin
      rng_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_col     <= '0;
      s0_row     <= '0;
      s0_nonzero <= 1'b0;
    end else if (advance) begin
      s0_valid <= entry_valid;
      if (entry_valid) begin
        s0_col     <= head.position[7:0];
        s0_row     <= head.position[13:8];
        s0_nonzero <= head.nonzero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && entry_valid) begin
      s0_range <= head.range;
    end
  end

endmodule
