// ============================================================================
// ccl_frame_control.sv : frame sequence and status snapshot
// ============================================================================
module ccl_frame_control (
  input  logic                    clk,
  input  logic                    rst_n,

  // Range input
  input  logic                    frame_begin,
  input  logic                    capture_valid,
  input  logic                    rng_ready,
  input  logic [7:0]              start_errors,
  input  logic [7:0]              row_end_errors,
  output logic                    frame_idle,
  output logic                    frame_done,

  // Pass one and resolve
  input  logic                    pass1_done,
  input  logic                    store_complete,
  output logic                    resolve_start,
  input  logic                    resolve_done,
  input  logic [10:0]             labels_used,
  input  logic [9:0]              classes,
  input  logic                    overflow,

  // Pass two
  output logic                    pass2_start,
  input  logic                    frame_sent,

  // Bus side
  output logic                    copy_ok,
  output logic                    core_busy,
  output ccl_pkg::status_t        frame_status,
  output logic                    status_valid
);

  typedef enum logic [1:0] {
    IDLE,
    PASS_ONE,
    RESOLVE,
    PASS_TWO
  } state_t;

  state_t      state;
  logic        labelled;
  logic        stored;

  assign frame_idle = state == IDLE;
  assign frame_done = status_valid;

  // A pixel captured in this cycle may already be pixel 0, so no copy then
  assign copy_ok = frame_idle & !capture_valid & !rng_ready;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      labelled      <= 1'b0;
      stored        <= 1'b0;
      resolve_start <= 1'b0;
      pass2_start   <= 1'b0;
      core_busy     <= 1'b0;
    end else begin
      resolve_start <= 1'b0;
      pass2_start   <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_begin) begin
            state     <= PASS_ONE;
            core_busy <= 1'b1;
          end
        end

        // The resolve step waits for the last label store word as well
        PASS_ONE: begin
          if ((labelled | pass1_done) & (stored | store_complete)) begin
            state         <= RESOLVE;
            labelled      <= 1'b0;
            stored        <= 1'b0;
            resolve_start <= 1'b1;
          end else begin
            labelled <= labelled | pass1_done;
            stored   <= stored | store_complete;
          end
        end

        RESOLVE: begin
          if (resolve_done) begin
            state       <= PASS_TWO;
            pass2_start <= 1'b1;
          end
        end

        PASS_TWO: begin
          if (frame_sent) begin
            state     <= IDLE;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_status <= '0;
      status_valid <= 1'b0;
    end else begin
      status_valid <= (state == PASS_TWO) & frame_sent;
      if ((state == PASS_TWO) && frame_sent) begin
        frame_status.frame_count    <= frame_status.frame_count + 16'd1;
        frame_status.labels_used    <= labels_used;
        frame_status.classes        <= classes;
        frame_status.overflow       <= overflow;
        frame_status.start_errors   <= start_errors;
        frame_status.row_end_errors <= row_end_errors;
        frame_status.reserved       <= '0;
      end
    end
  end

endmodule
