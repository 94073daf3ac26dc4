// ============================================================================
// ccl_count_bind.sv : frame counter preset for the wrap run
// ============================================================================
`timescale 1ns/1ps

// With +frame_count_start=HEX the counter is loaded once, at the first
// falling clock edge after the core reset is released, and then counts on
// by itself. A deposit is used rather than a held force, because the
// counter's own increment must be seen at the wrap.
module ccl_count_start (
  input wire clk,
  input wire rst_n
);

  bit [15:0] start;
  bit        due;

  initial due = $value$plusargs("frame_count_start=%h", start);

  always @(negedge clk)
    if (due && rst_n === 1'b1) begin
      ccl_frame_control.frame_status.frame_count = start;
      due = 0;
    end

endmodule

// Reaches inside the design, so only tb/run.sh builds it
bind ccl_frame_control ccl_count_start count_start (.clk(clk), .rst_n(rst_n));
