// ============================================================================
// ccl_labeler.sv : pass one labelling with table look-ahead
// ============================================================================
module ccl_labeler #(
  parameter int EDGE_MULTIPLIERS = 12
) (
  input  logic           clk,
  input  logic           rst_n,
  output logic           enable,
  // pixel pipeline
  input  logic           slot,
  output logic           advance,
  input  logic           s0_valid,
  input  logic [7:0]     s0_col,
  input  logic [5:0]     s0_row,
  input  logic           s0_nonzero,
  input  ccl_pkg::link_t s4_link_left,
  input  ccl_pkg::link_t s4_link_up,
  output logic           store_valid,
  output logic [9:0]     store_label,
  output logic [7:0]     store_col,
  // label line buffer
  output logic           line_read,
  output logic [7:0]     line_read_col,
  input  logic [9:0]     line_label,
  // equivalence table
  output logic           table_read,
  output logic [9:0]     table_read_label,
  input  logic [9:0]     entry_parent,
  input  logic           entry_seeded,
  output logic           table_write,
  output logic [9:0]     table_write_label,
  output logic [9:0]     table_write_parent,
  output logic           table_write_seeded,
  // frame
  output logic           pass1_done,
  output logic [10:0]    labels_used,
  output logic           overflow
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  // Every position gets a look-ahead entry before its pixel is accepted. The
  // entry reads the upper label from the line buffer and follows it through
  // the table to its root, and the pixel is accepted only once that root is
  // known. From then on the root travels with the pixel and is kept current
  // by forwarding, so chain steps hold back acceptance but never a pixel that
  // is already in the pipeline, nor the drain after the frame's last pixel.
  // The queue covers the line buffer and table latency ahead of stage 0.
  localparam int DEPTH      = (EDGE_MULTIPLIERS == 6) ? 6 : 8;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef enum logic [2:0] {
    LOOKUP_FREE,     // no position
    LOOKUP_NONE,     // no upper label
    LOOKUP_LINE1,    // line buffer read issued
    LOOKUP_LINE2,    // upper label in the capture flop
    LOOKUP_WAIT,     // table read of node wanted
    LOOKUP_READ1,    // table read of node issued
    LOOKUP_READ2,    // entry of node in the capture flop
    LOOKUP_ROOT      // node is the root
  } lookup_state_t;

  typedef struct packed {
    lookup_state_t state;
    logic [1:0]    steps;     // parents followed, up to 2
    logic          seeded;    // seeded bit of the root
    logic [9:0]    upper;     // label read from the line buffer
    logic [9:0]    node;      // label being read, or the root
  } lookup_t;

  typedef enum logic [1:0] {
    SOURCE_OWN,
    SOURCE_LINE,
    SOURCE_PARENT,
    SOURCE_WRITE
  } node_source_t;

  // Upper root of an accepted pixel
  typedef struct packed {
    logic       valid;
    logic       seeded;
    logic [9:0] root;
  } upper_t;

  typedef struct packed {
    logic       valid;
    logic       nonzero;
    logic       top_row;
    logic       first_col;
    logic       frame_first;
    logic       frame_last;
    logic [7:0] col;
  } stage_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] label;
    logic [9:0] parent;
    logic       seeded;
  } write_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] label;
    logic [9:0] root;
  } compress_t;

  // Link code bits: strong over weak
  localparam int STRONG = 1;
  localparam int WEAK   = 0;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  // Look-ahead queue
  lookup_t               lookup [DEPTH];
  lookup_t               evolved [DEPTH];
  lookup_t               settled [DEPTH];
  lookup_t               lookup_next [DEPTH];
  node_source_t          source [DEPTH];
  logic [COUNT_BITS-1:0] lookup_count;
  logic [5:0]            push_row;
  logic [7:0]            push_col;
  logic                  push;
  logic                  pop;
  lookup_t               pushed;
  logic [DEPTH-1:0]      repeated;
  logic [DEPTH-1:0]      take_pushed;
  logic [DEPTH-1:0]      take_own;
  logic [DEPTH-1:0]      take_next;
  logic [DEPTH-1:0]      take_previous;
  logic [9:0]            previous_upper;
  logic                  line_capture;

  // Pixel stages and their upper roots
  stage_t                stage0;
  stage_t                stage1;
  stage_t                stage2;
  stage_t                stage3;
  stage_t                stage4;
  upper_t                upper0;
  upper_t                upper1;
  upper_t                upper2;
  upper_t                upper3;
  upper_t                upper4;
  upper_t                head_upper;
  upper_t                entering_upper;
  logic                  s0_taken;
  logic                  s0_new;

  // Run register and allocation
  logic [9:0]            run_label;
  logic                  run_seeded;
  logic                  run_valid;
  logic                  left_nonzero;
  logic [10:0]           allocated;

  // Table writes
  write_t                decision_write;
  logic                  decision_on_run;
  write_t                table_update;
  logic                  update_on_run;
  write_t                pending_write;
  compress_t             compress;
  compress_t             compress_request;
  logic                  compress_issue;
  logic [DEPTH-1:0]      compress_want;
  logic [DEPTH-1:0]      compress_grant;

  // Table reads
  logic                  read_valid1;
  logic                  read_valid2;
  logic [9:0]            read_label1;
  logic [9:0]            read_label2;
  logic                  read_collision1;
  logic [DEPTH-1:0]      node_is_run;
  logic [DEPTH-1:0]      node_is_upper;
  logic [DEPTH-1:0]      node_is_written;
  logic [DEPTH-1:0]      joins_read;
  logic [DEPTH-1:0]      wait_want;
  logic [DEPTH-1:0]      wait_grant;
  logic [9:0]            wait_label;
  logic                  arrival;
  logic                  arrival_is_run;
  logic                  arrival_root;
  logic                  parent_is_run;
  logic                  chain_step;
  logic                  read_issue;
  logic [9:0]            read_label;
  logic                  read_collision;

  // Frame end
  logic                  flush;
  logic                  draining;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // The head entry belongs to the pixel in stage 0 in the cycle it arrives,
  // and is taken out of the queue at the end of that cycle. The next position
  // must have its root before any advance.
  assign s0_new = s0_valid && !s0_taken;
  assign pop    = s0_new;

  always_comb begin
    if (s0_new) begin
      advance = slot && (lookup[1].state == LOOKUP_NONE || lookup[1].state == LOOKUP_ROOT);
    end else begin
      advance = slot && (lookup[0].state == LOOKUP_NONE || lookup[0].state == LOOKUP_ROOT);
    end
  end

  // --------------------------------------------------------------------------
  // Merge loop
  // --------------------------------------------------------------------------
  logic        upper_kept;
  logic        left_kept;
  logic        upper_is_run;
  logic        upper_below;
  logic        strong_kept;
  logic        merged_seeded;
  logic [10:0] allocated_now;
  logic        labels_left;
  logic [9:0]  new_label;
  logic        decide;

  logic [9:0]  pixel_label;
  logic [9:0]  run_label_next;
  logic        run_seeded_next;
  logic        run_valid_next;
  logic        allocate;
  logic        exhausted;

  assign decide        = advance && stage4.valid;
  assign upper_kept    = !stage4.top_row && upper4.valid
                      && (s4_link_up[STRONG] || s4_link_up[WEAK]);
  assign left_kept     = !stage4.first_col && left_nonzero
                      && (s4_link_left[STRONG] || s4_link_left[WEAK]);
  assign upper_is_run  = run_valid && upper4.root == run_label;
  assign upper_below   = upper4.root < run_label;
  assign strong_kept   = (left_kept && s4_link_left[STRONG]) || (upper_kept && s4_link_up[STRONG]);
  assign merged_seeded = run_seeded || upper4.seeded || strong_kept;
  assign allocated_now = stage4.frame_first ? 11'd0 : allocated;
  assign labels_left   = allocated_now != 11'(ccl_pkg::LAST_LABEL);
  assign new_label     = allocated_now[9:0] + 10'd1;

  // The left label is the previous pixel's label, which is always the run's
  // label. A merge points the larger root at the smaller and the run goes on
  // with the smaller, so each pixel writes at most one entry.
  always_comb begin
    pixel_label     = 10'd0;
    run_label_next  = run_label;
    run_seeded_next = run_seeded;
    run_valid_next  = run_valid;
    allocate        = 1'b0;
    exhausted       = 1'b0;
    decision_write  = '0;
    decision_on_run = 1'b1;

    if (stage4.nonzero) begin
      if (!left_kept && !upper_kept) begin
        // New label
        if (labels_left) begin
          pixel_label           = new_label;
          allocate              = 1'b1;
          decision_write.valid  = run_valid;
          decision_write.label  = run_label;
          decision_write.parent = run_label;
          decision_write.seeded = run_seeded;
          run_label_next        = new_label;
          run_seeded_next       = 1'b0;
          run_valid_next        = 1'b1;
        end else begin
          exhausted = 1'b1;
        end
      end else if (!upper_kept || upper_is_run) begin
        // Run goes on
        pixel_label     = run_label;
        run_seeded_next = run_seeded || strong_kept;
      end else if (!left_kept) begin
        // Run starts on the upper root
        pixel_label           = upper4.root;
        decision_write.valid  = run_valid;
        decision_write.label  = run_label;
        decision_write.parent = run_label;
        decision_write.seeded = run_seeded;
        run_label_next        = upper4.root;
        run_seeded_next       = upper4.seeded || strong_kept;
        run_valid_next        = 1'b1;
      end else if (upper_below) begin
        // Run label loses the merge
        pixel_label           = upper4.root;
        decision_write.valid  = 1'b1;
        decision_write.label  = run_label;
        decision_write.parent = upper4.root;
        decision_write.seeded = merged_seeded;
        run_label_next        = upper4.root;
        run_seeded_next       = merged_seeded;
      end else begin
        // Upper root loses the merge
        decision_on_run       = 1'b0;
        pixel_label           = run_label;
        decision_write.valid  = 1'b1;
        decision_write.label  = upper4.root;
        decision_write.parent = run_label;
        decision_write.seeded = merged_seeded;
        run_seeded_next       = merged_seeded;
      end
    end
  end

  // A decision takes effect on advance. The written label is the run's unless
  // an upper root loses.
  assign update_on_run = decision_on_run;

  always_comb begin
    table_update       = decision_write;
    table_update.valid = decide && decision_write.valid;
  end

  // --------------------------------------------------------------------------
  // Table reads of the look-ahead
  // --------------------------------------------------------------------------
  // All entries waiting on one read share it, so an arriving entry belongs to
  // the read issued two cycles before. An entry that waits for the label read
  // in the previous cycle joins that read. A chain step goes first, then the
  // oldest waiting entry.
  always_comb begin
    arrival      = 1'b0;
    line_capture = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      node_is_run[i]     = run_valid && lookup[i].node == run_label;
      node_is_upper[i]   = lookup[i].node == upper4.root;
      node_is_written[i] = lookup[i].node == pending_write.label;
      joins_read[i]      = read_valid1 && !read_collision1 && lookup[i].node == read_label1;
      wait_want[i]       = lookup[i].state == LOOKUP_WAIT && !joins_read[i];
      arrival            = arrival || lookup[i].state == LOOKUP_READ2;
      line_capture       = line_capture || lookup[i].state == LOOKUP_LINE2;
    end
  end

  // A run label may not be written yet, so the run register answers for it
  // and its word is never used. The label is checked when it is captured and
  // again while it waits; a waiting entry that has just come to equal the
  // run label may still be granted a read, whose result is then dropped.
  assign arrival_is_run = run_valid && read_label2 == run_label;
  assign arrival_root   = arrival_is_run || entry_parent == read_label2;
  assign parent_is_run  = run_valid && entry_parent == run_label;
  assign chain_step     = arrival && !arrival_root && !parent_is_run;

  assign wait_grant = chain_step ? '0 : wait_want & ~(wait_want - 1'b1);

  always_comb begin
    wait_label = 10'd0;
    for (int i = 0; i < DEPTH; i++) begin
      wait_label = wait_label | ({10{wait_grant[i]}} & lookup[i].node);
    end
  end

  assign read_label     = chain_step ? entry_parent : wait_label;
  assign read_issue     = chain_step || (|wait_want);
  assign read_collision = pending_write.valid
                       && (chain_step ? entry_parent == pending_write.label : |(wait_grant & node_is_written));

  assign table_read       = read_issue;
  assign table_read_label = read_label;

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------
  // The comparisons with the run label and the upper root are made on each
  // source of a node and selected afterwards, which keeps the decision's
  // write off a long path into the queue.
  logic line_is_run;
  logic line_is_upper;
  logic parent_is_upper;
  logic write_is_run;
  logic write_is_upper;
  logic write_is_root;

  assign line_is_run     = run_valid && line_label == run_label;
  assign line_is_upper   = line_label == upper4.root;
  assign parent_is_upper = entry_parent == upper4.root;
  assign write_is_run    = run_valid && pending_write.parent == run_label;
  assign write_is_upper  = pending_write.parent == upper4.root;
  assign write_is_root   = pending_write.parent == pending_write.label;

  function automatic logic forward_hit(node_source_t node_source, logic own_is_run,
                                       logic own_is_upper);
    logic is_run;
    logic is_upper;
    unique case (node_source)
      SOURCE_LINE: begin
        is_run   = line_is_run;
        is_upper = line_is_upper;
      end
      SOURCE_PARENT: begin
        is_run   = parent_is_run;
        is_upper = parent_is_upper;
      end
      SOURCE_WRITE: begin
        is_run   = write_is_run;
        is_upper = write_is_upper;
      end
      default: begin
        is_run   = own_is_run;
        is_upper = own_is_upper;
      end
    endcase
    return update_on_run ? is_run : is_upper;
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      evolved[i] = lookup[i];
      source[i]  = SOURCE_OWN;

      unique case (lookup[i].state)
        LOOKUP_LINE1: begin
          evolved[i].state = LOOKUP_LINE2;
        end
        LOOKUP_LINE2: begin
          evolved[i].upper  = line_label;
          evolved[i].node   = line_label;
          evolved[i].steps  = 2'd0;
          evolved[i].seeded = run_seeded;
          source[i]         = SOURCE_LINE;
          if (line_label == 10'd0) begin
            evolved[i].state = LOOKUP_NONE;
          end else if (line_is_run) begin
            evolved[i].state = LOOKUP_ROOT;
          end else begin
            evolved[i].state = LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (node_is_run[i]) begin
            evolved[i].state  = LOOKUP_ROOT;
            evolved[i].seeded = run_seeded;
          end else if (wait_grant[i]) begin
            evolved[i].state = LOOKUP_READ1;
          end else if (joins_read[i]) begin
            evolved[i].state = LOOKUP_READ2;
          end
        end
        LOOKUP_READ1: begin
          evolved[i].state = LOOKUP_READ2;
        end
        LOOKUP_READ2: begin
          if (arrival_root) begin
            evolved[i].state  = LOOKUP_ROOT;
            evolved[i].seeded = arrival_is_run ? run_seeded : entry_seeded;
          end else begin
            evolved[i].node  = entry_parent;
            evolved[i].steps = lookup[i].steps + 2'(lookup[i].steps != 2'd2);
            source[i]        = SOURCE_PARENT;
            if (parent_is_run) begin
              evolved[i].state  = LOOKUP_ROOT;
              evolved[i].seeded = run_seeded;
            end else begin
              evolved[i].state = LOOKUP_READ1;
            end
          end
        end
        default: begin
        end
      endcase

      // A read issued with a write to its address returns garbage, so the
      // entry takes the written word as the read's result.
      if (evolved[i].state == LOOKUP_READ1 && read_collision) begin
        evolved[i].node   = pending_write.parent;
        evolved[i].seeded = pending_write.seeded;
        evolved[i].state  = write_is_root ? LOOKUP_ROOT : LOOKUP_WAIT;
        source[i]         = SOURCE_WRITE;
      end

      // The decision's write reaches every entry in the same cycle
      settled[i] = evolved[i];
      if (table_update.valid
          && (evolved[i].state == LOOKUP_WAIT || evolved[i].state == LOOKUP_READ1
           || evolved[i].state == LOOKUP_READ2 || evolved[i].state == LOOKUP_ROOT)
          && forward_hit(source[i], node_is_run[i], node_is_upper[i])) begin
        settled[i].state  = LOOKUP_ROOT;
        settled[i].node   = table_update.parent;
        settled[i].seeded = table_update.seeded;
      end
    end
  end

  // A repeated upper label takes its predecessor's look-up. Only one entry
  // holds a fresh upper label in any cycle, and its predecessor's label was
  // the one captured before.
  always_comb begin
    repeated[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      repeated[i] = lookup[i].state == LOOKUP_LINE2 && line_label != 10'd0
                 && line_label == previous_upper
                 && (lookup[i - 1].state == LOOKUP_WAIT || lookup[i - 1].state == LOOKUP_READ1
                  || lookup[i - 1].state == LOOKUP_READ2 || lookup[i - 1].state == LOOKUP_ROOT);
    end
  end

  // --------------------------------------------------------------------------
  // Upper roots of accepted pixels
  // --------------------------------------------------------------------------
  // Every signal that the function reads is an argument, so that a
  // continuous assignment of its result is evaluated again when one changes.
  function automatic upper_t forward_upper(upper_t upper, write_t update, logic on_run,
                                           logic is_run, logic is_upper);
    upper_t result;
    result = upper;
    if (update.valid && upper.valid && (on_run ? is_run : is_upper)) begin
      result.root   = update.parent;
      result.seeded = update.seeded;
    end
    return result;
  endfunction

  always_comb begin
    head_upper        = '0;
    head_upper.valid  = settled[0].state == LOOKUP_ROOT;
    head_upper.root   = settled[0].node;
    head_upper.seeded = settled[0].seeded;
  end

  // Root of the pixel in stage 0, after this cycle's write
  assign entering_upper = s0_new ? head_upper
                        : forward_upper(upper0, table_update, update_on_run,
                                        run_valid && upper0.root == run_label,
                                        upper0.root == upper4.root);

  // --------------------------------------------------------------------------
  // Path compression
  // --------------------------------------------------------------------------
  // An entry that followed two or more parents writes its root into the first
  // entry of the chain when port B is free. A newer request replaces an older
  // one. The root may lose a merge before the write, which still leaves a
  // valid chain, and the seeded bit of a non-root entry is never read.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compress_want[i] = lookup[i].state == LOOKUP_READ2 && lookup[i].steps == 2'd2;
    end
  end

  assign compress_grant = compress_want & ~(compress_want - 1'b1);

  always_comb begin
    compress_request       = '0;
    compress_request.valid = (|compress_want) && (arrival_root || parent_is_run);
    compress_request.root  = arrival_root ? read_label2 : run_label;
    for (int i = 0; i < DEPTH; i++) begin
      compress_request.label = compress_request.label | ({10{compress_grant[i]}} & lookup[i].upper);
    end
  end

  assign compress_issue = !table_update.valid && !flush && compress.valid;

  // --------------------------------------------------------------------------
  // Queue shift and push
  // --------------------------------------------------------------------------
  assign push = lookup_count != COUNT_BITS'(DEPTH) || pop;

  always_comb begin
    pushed       = '0;
    pushed.state = push_row == 6'd0 ? LOOKUP_NONE : LOOKUP_LINE1;
  end

  // Copy, shift and push are selected together, so that the late entry
  // values pass a single multiplexer.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_pushed[i]   = push && COUNT_BITS'(i) == lookup_count - COUNT_BITS'(pop);
      take_next[i]     = !take_pushed[i] && pop && i + 1 < DEPTH && !repeated[(i + 1) % DEPTH];
      take_own[i]      = !take_pushed[i] && ((pop && i + 1 < DEPTH && repeated[(i + 1) % DEPTH])
                                          || (!pop && !repeated[i]));
      take_previous[i] = !take_pushed[i] && !pop && repeated[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lookup_next[i] = take_pushed[i] ? pushed : '0;
      if (take_own[i]) begin
        lookup_next[i] = lookup_next[i] | settled[i];
      end
      if (take_next[i]) begin
        lookup_next[i] = lookup_next[i] | settled[(i + 1) % DEPTH];
      end
      if (take_previous[i]) begin
        lookup_next[i] = lookup_next[i] | settled[(i + DEPTH - 1) % DEPTH];
      end
    end
  end

  assign line_read     = push && push_row != 6'd0;
  assign line_read_col = push_col;

  // --------------------------------------------------------------------------
  // Stage 0 flags
  // --------------------------------------------------------------------------
  always_comb begin
    stage0             = '0;
    stage0.valid       = s0_valid;
    stage0.nonzero     = s0_nonzero;
    stage0.top_row     = s0_row == 6'd0;
    stage0.first_col   = s0_col == 8'd0;
    stage0.frame_first = s0_row == 6'd0 && s0_col == 8'd0;
    stage0.frame_last  = s0_row == 6'(ccl_pkg::ROWS - 1) && s0_col == 8'(ccl_pkg::COLUMNS - 1);
    stage0.col         = s0_col;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        lookup[i] <= '0;
      end
      lookup_count    <= '0;
      push_row        <= 6'd0;
      push_col        <= 8'd0;
      previous_upper  <= 10'd0;
      read_valid1     <= 1'b0;
      read_valid2     <= 1'b0;
      read_label1     <= 10'd0;
      read_label2     <= 10'd0;
      read_collision1 <= 1'b0;
      s0_taken        <= 1'b0;
      stage1          <= '0;
      stage2          <= '0;
      stage3          <= '0;
      stage4          <= '0;
      upper0          <= '0;
      upper1          <= '0;
      upper2          <= '0;
      upper3          <= '0;
      upper4          <= '0;
      store_valid     <= 1'b0;
      store_label     <= 10'd0;
      store_col       <= 8'd0;
      run_label       <= 10'd0;
      run_seeded      <= 1'b0;
      run_valid       <= 1'b0;
      left_nonzero    <= 1'b0;
      allocated       <= 11'd0;
      overflow        <= 1'b0;
      pending_write   <= '0;
      compress        <= '0;
      flush           <= 1'b0;
      draining        <= 1'b0;
      pass1_done      <= 1'b0;
    end else begin
      // Look-ahead
      for (int i = 0; i < DEPTH; i++) begin
        lookup[i] <= lookup_next[i];
      end
      lookup_count <= lookup_count - COUNT_BITS'(pop) + COUNT_BITS'(push);
      if (push) begin
        push_col <= push_col + 8'd1;
        if (push_col == 8'(ccl_pkg::COLUMNS - 1)) begin
          push_row <= push_row + 6'd1;
        end
      end
      if (line_capture) begin
        previous_upper <= line_label;
      end
      read_valid1     <= read_issue;
      read_valid2     <= read_valid1;
      read_label1     <= read_label;
      read_label2     <= read_label1;
      read_collision1 <= read_collision;

      // Pixel stages
      s0_taken <= s0_valid && !advance;
      upper0   <= entering_upper;
      if (advance) begin
        stage1 <= stage0;
        stage2 <= stage1;
        stage3 <= stage2;
        stage4 <= stage3;
        upper1 <= entering_upper;
        upper2 <= forward_upper(upper1, table_update, update_on_run,
                                run_valid && upper1.root == run_label, upper1.root == upper4.root);
        upper3 <= forward_upper(upper2, table_update, update_on_run,
                                run_valid && upper2.root == run_label, upper2.root == upper4.root);
        upper4 <= forward_upper(upper3, table_update, update_on_run,
                                run_valid && upper3.root == run_label, upper3.root == upper4.root);
      end else begin
        upper1 <= forward_upper(upper1, table_update, update_on_run,
                                run_valid && upper1.root == run_label, upper1.root == upper4.root);
        upper2 <= forward_upper(upper2, table_update, update_on_run,
                                run_valid && upper2.root == run_label, upper2.root == upper4.root);
        upper3 <= forward_upper(upper3, table_update, update_on_run,
                                run_valid && upper3.root == run_label, upper3.root == upper4.root);
        upper4 <= forward_upper(upper4, table_update, update_on_run,
                                run_valid && upper4.root == run_label, 1'b1);
      end
      store_valid <= decide;
      if (decide) begin
        store_label <= pixel_label;
        store_col   <= stage4.col;
      end

      // Labelling
      if (decide) begin
        run_label    <= run_label_next;
        run_seeded   <= run_seeded_next;
        run_valid    <= run_valid_next;
        left_nonzero <= pixel_label != 10'd0;
        allocated    <= allocated_now + 11'(allocate);
        overflow     <= (overflow && !stage4.frame_first) || exhausted;
      end
      if (flush) begin
        run_valid <= 1'b0;
      end

      // Port B: decisions first, compression in free cycles. The last run of
      // a frame is written back after its last pixel, when nothing of the
      // frame is left to forward to.
      if (table_update.valid) begin
        pending_write <= table_update;
      end else if (flush && run_valid) begin
        pending_write.valid  <= 1'b1;
        pending_write.label  <= run_label;
        pending_write.parent <= run_label;
        pending_write.seeded <= run_seeded;
      end else if (compress.valid) begin
        pending_write.valid  <= 1'b1;
        pending_write.label  <= compress.label;
        pending_write.parent <= compress.root;
        pending_write.seeded <= 1'b0;
      end else begin
        pending_write.valid <= 1'b0;
      end

      if (compress_request.valid) begin
        compress <= compress_request;
      end else if (compress_issue || flush) begin
        compress.valid <= 1'b0;
      end

      // Frame end: write back the last run and let it land. A compression
      // still waiting is dropped, so that the frame ends a fixed time after
      // its last pixel.
      flush      <= decide && stage4.frame_last;
      draining   <= flush;
      pass1_done <= draining;
    end
  end

  assign table_write        = pending_write.valid;
  assign table_write_label  = pending_write.label;
  assign table_write_parent = pending_write.parent;
  assign table_write_seeded = pending_write.seeded;

  assign labels_used = allocated;

  // --------------------------------------------------------------------------
  // Clock gate enable
  // --------------------------------------------------------------------------
  // Registers change with a pixel in the pipeline, a queue that is not full
  // or not settled, a table access in flight, or the frame end.
  logic lookup_busy;

  always_comb begin
    lookup_busy = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_busy = lookup_busy || lookup[i].state == LOOKUP_LINE1 || lookup[i].state == LOOKUP_LINE2
                 || lookup[i].state == LOOKUP_WAIT || lookup[i].state == LOOKUP_READ1
                 || lookup[i].state == LOOKUP_READ2;
    end
  end

  assign enable = s0_valid || s0_taken || stage1.valid || stage2.valid || stage3.valid
               || stage4.valid || store_valid || lookup_count != COUNT_BITS'(DEPTH) || lookup_busy
               || read_valid1 || read_valid2 || pending_write.valid || compress.valid
               || flush || draining || pass1_done;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A read result is used only if the read met no write to its address
  a_collision_unused: assert property (@(posedge clk) disable iff (!rst_n) !(arrival && $past(read_collision, 2)));

  // A used entry was written in this frame, which leaves only allocated labels
  // other than the run's, and its parent is never larger
  a_used_written: assert property (@(posedge clk) disable iff (!rst_n)
    !(arrival && !arrival_is_run && (read_label2 == 10'd0 || {1'b0, read_label2} > allocated)));
  a_used_parent: assert property (@(posedge clk) disable iff (!rst_n)
    !(arrival && !arrival_is_run && (entry_parent == 10'd0 || entry_parent > read_label2)));

  // Every pixel enters with its upper root, and the front end counts the
  // same positions as the look-ahead
  a_entering_resolved: assert property (@(posedge clk) disable iff (!rst_n)
    !(s0_new && lookup[0].state != LOOKUP_NONE && lookup[0].state != LOOKUP_ROOT));
  a_position: assert property (@(posedge clk) disable iff (!rst_n)
    !(s0_new && {s0_row, s0_col} != 14'({push_row, push_col} - 14'(lookup_count))));

  // Nothing of the next frame reaches the table before pass1_done
  a_frame_end: assert property (@(posedge clk) disable iff (!rst_n)
    !((flush || draining) && (decide || read_issue || compress_request.valid)));
  a_frame_written: assert property (@(posedge clk) disable iff (!rst_n) !(pass1_done && pending_write.valid));

  // The line buffer is never read and written at one column in one cycle
  a_line_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_read && store_valid && line_read_col == store_col));

endmodule
