// ============================================================================
// ccl_ahb_regs.sv : AHB-Lite slave and register file
// ============================================================================
module ccl_ahb_regs (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  // SEQ and NONSEQ are alike here, and the status's reserved bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic [31:0]       hrdata,
  output logic              hresp,
  output ccl_pkg::config_t  registers,
  output logic              apply,
  input  logic              apply_pending,
  input  logic              core_configured,
  input  logic              core_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ccl_pkg::status_t  snapshot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              snapshot_new
);

  import ccl_pkg::*;

  // --------------------------------------------------------------------------
  // Register offsets (word index)
  // --------------------------------------------------------------------------
  localparam logic [3:0] CONTROL     = 4'h0;
  localparam logic [3:0] STATUS      = 4'h1;
  localparam logic [3:0] BEAM_H      = 4'h2;
  localparam logic [3:0] BEAM_V      = 4'h3;
  localparam logic [3:0] STRONG      = 4'h4;
  localparam logic [3:0] WEAK        = 4'h5;
  localparam logic [3:0] FRAME_COUNT = 4'h6;
  localparam logic [3:0] LABELS      = 4'h7;
  localparam logic [3:0] ERRORS      = 4'h8;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       transfer;
  logic       mapped;
  logic [3:0] lanes;

  assign transfer = hsel & hready & htrans[1];
  assign mapped   = (haddr[11:6] == 6'd0);

  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------
  logic       write_active;
  logic [3:0] write_index;
  logic [3:0] write_lanes;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      write_index  <= 4'd0;
      write_lanes  <= 4'd0;
    end else begin
      write_active <= transfer & hwrite & mapped;
      if (transfer) begin
        write_index <= haddr[5:2];
        write_lanes <= lanes;
      end
    end
  end

  // Write data merged into a register by byte lane
  function automatic logic [31:0] merge(input logic [31:0] current,
                                        input logic [31:0] data,
                                        input logic [3:0]  enables);
    for (int b = 0; b < 4; b++) begin
      if (enables[b]) begin
        current[8*b +: 8] = data[8*b +: 8];
      end
    end
    return current;
  endfunction

  logic [3:0] write_select;

  assign write_select = write_active ? write_lanes : 4'd0;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [31:0] beam_h;
  logic [31:0] beam_v;
  logic [31:0] strong_thresholds;
  logic [31:0] weak_thresholds;
  logic [31:0] beam_h_next;
  logic [31:0] beam_v_next;
  logic [31:0] strong_next;
  logic [31:0] weak_next;

  assign beam_h_next = merge(beam_h, hwdata, (write_index == BEAM_H) ? write_select : 4'd0);
  assign beam_v_next = merge(beam_v, hwdata, (write_index == BEAM_V) ? write_select : 4'd0);
  assign strong_next = merge(strong_thresholds, hwdata, (write_index == STRONG) ? write_select : 4'd0);
  assign weak_next   = merge(weak_thresholds,   hwdata, (write_index == WEAK)   ? write_select : 4'd0);

  // Write strobes and clock gates
  // Each gate also opens while hresetn is low, so that the register sees
  // clock edges in reset as the free-running bus registers do. A simulator
  // that misses the falling edge of a derived reset then still resets it.
  logic in_reset;
  logic lanes_written;
  logic beam_h_write;
  logic beam_v_write;
  logic strong_write;
  logic weak_write;
  logic beam_h_clk;
  logic beam_v_clk;
  logic strong_clk;
  logic weak_clk;

  assign in_reset      = !hresetn;
  assign lanes_written = write_select != 4'd0;
  assign beam_h_write  = (write_index == BEAM_H) & lanes_written;
  assign beam_v_write  = (write_index == BEAM_V) & lanes_written;
  assign strong_write  = (write_index == STRONG) & lanes_written;
  assign weak_write    = (write_index == WEAK)   & lanes_written;

  ccl_clock_gate u_beam_h_gate (
    .clk         (hclk),
    .enable      (beam_h_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (beam_h_clk)
  );

  ccl_clock_gate u_beam_v_gate (
    .clk         (hclk),
    .enable      (beam_v_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (beam_v_clk)
  );

  ccl_clock_gate u_strong_gate (
    .clk         (hclk),
    .enable      (strong_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (strong_clk)
  );

  ccl_clock_gate u_weak_gate (
    .clk         (hclk),
    .enable      (weak_write | in_reset),
    .test_enable (scan_en),
    .gated_clk   (weak_clk)
  );

  always_ff @(posedge beam_h_clk or negedge hresetn) begin
    if (!hresetn) begin
      beam_h <= {RESET_COS_H, RESET_SIN_H};
    end else begin
      beam_h <= beam_h_next;
    end
  end

  always_ff @(posedge beam_v_clk or negedge hresetn) begin
    if (!hresetn) begin
      beam_v <= {RESET_COS_V, RESET_SIN_V};
    end else begin
      beam_v <= beam_v_next;
    end
  end

  always_ff @(posedge strong_clk or negedge hresetn) begin
    if (!hresetn) begin
      strong_thresholds <= {RESET_K_STRONG, RESET_TAN_STRONG};
    end else begin
      strong_thresholds <= strong_next;
    end
  end

  always_ff @(posedge weak_clk or negedge hresetn) begin
    if (!hresetn) begin
      weak_thresholds <= {RESET_K_WEAK, RESET_TAN_WEAK};
    end else begin
      weak_thresholds <= weak_next;
    end
  end

  assign registers = '{
    cos_v:      beam_v[31:16],
    sin_v:      beam_v[15:0],
    cos_h:      beam_h[31:16],
    sin_h:      beam_h[15:0],
    k_weak:     weak_thresholds[31:16],
    tan_weak:   weak_thresholds[15:0],
    k_strong:   strong_thresholds[31:16],
    tan_strong: strong_thresholds[15:0]
  };

  // --------------------------------------------------------------------------
  // CONTROL and STATUS
  // --------------------------------------------------------------------------
  logic overflow;
  logic overflow_clear;
  logic overflow_set;
  logic overflow_next;

  assign apply          = (write_index == CONTROL) & write_select[0] & hwdata[0];
  assign overflow_clear = (write_index == STATUS)  & write_select[1] & hwdata[8];
  assign overflow_set   = snapshot_new & snapshot.overflow;
  assign overflow_next  = (overflow & ~overflow_clear) | overflow_set;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // A read's address phase overlaps the data phase of the write before it,
  // so the mux takes the values that this write leaves behind.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (haddr[5:2])
        STATUS:      read_value = {23'd0, overflow_next, 5'd0,
                                   apply_pending | apply, core_configured, core_busy};
        BEAM_H:      read_value = beam_h_next;
        BEAM_V:      read_value = beam_v_next;
        STRONG:      read_value = strong_next;
        WEAK:        read_value = weak_next;
        FRAME_COUNT: read_value = {16'd0, snapshot.frame_count};
        LABELS:      read_value = {snapshot.overflow, 5'd0, snapshot.classes,
                                   5'd0, snapshot.labels_used};
        ERRORS:      read_value = {16'd0, snapshot.row_end_errors, snapshot.start_errors};
        default:     read_value = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata    <= 32'd0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      if (transfer & ~hwrite) begin
        hrdata <= read_value;
      end
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

endmodule
