// ============================================================================
// ccl_label_store.sv : provisional label image between the passes
// ============================================================================
module ccl_label_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Pass one, labels in raster order
  input  logic       store_valid,
  input  logic [9:0] store_label,
  output logic       store_complete,

  // Pass two, the same labels back in raster order
  input  logic       read_start,
  output logic       label_valid,
  output logic [9:0] label_data,
  input  logic       label_take
);

  localparam int          LABEL_BITS  = ccl_pkg::LABEL_BITS;
  localparam int          WORD_LABELS = ccl_pkg::LABELS_PER_WORD;
  localparam int          WORD_BITS   = LABEL_BITS * WORD_LABELS;
  localparam int          BANKS       = ccl_pkg::STORE_BANKS;
  localparam int          ADDR_BITS   = ccl_pkg::STORE_ADDR_BITS;

  // A frame fills 2,730 words and four labels of the last one
  localparam logic [11:0] LAST_WORD   = 12'd2730;
  localparam logic [2:0]  LAST_SLOT   = 3'd3;

  logic gated_clk;
  logic unit_enable;
  logic reading;
  logic memory_write;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // The register gates further down take clk, not gated_clk: gates in series
  // left their registers far ahead of the rest of the clock tree. Each of
  // their enables lies within this one, so the registers load in the same
  // cycles as on gated_clk.
  assign unit_enable = store_valid | memory_write | read_start | reading;

  ccl_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The six banks take their clock from a gate of their own with the same
  // enable, so that the layout can tap it early in the clock tree: a bank's
  // read lasts most of a 125 MHz cycle, and the registers of gated_clk must
  // stay balanced with the rest of the tree. Both gates open in the same
  // cycles, so the banks see the clock edges that they saw on gated_clk.
  logic memory_clk;

  ccl_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  logic [2:0]           write_slot;
  logic [11:0]          write_word;
  logic                 word_full;
  logic                 frame_last;
  logic [WORD_BITS-1:0] write_data;

  // Packed, since an unpacked array is read as a memory, whose words cannot
  // each have a gated clock of their own
  logic [WORD_LABELS-2:0][LABEL_BITS-1:0] packed_labels;

  assign frame_last = (write_word == LAST_WORD) & (write_slot == LAST_SLOT);
  assign word_full  = (write_slot == 3'(WORD_LABELS - 1)) | frame_last;

  // Label k of a word sits in bits 10k+9:10k; the unused slots of the last word are 0
  always_comb begin
    for (int k = 0; k < WORD_LABELS; k++) begin
      if (k == int'(write_slot)) begin
        write_data[k*LABEL_BITS +: LABEL_BITS] = store_label;
      end else if (k < int'(write_slot)) begin
        write_data[k*LABEL_BITS +: LABEL_BITS] = packed_labels[k];
      end else begin
        write_data[k*LABEL_BITS +: LABEL_BITS] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (store_valid) begin
      if (word_full) begin
        write_slot <= '0;
        write_word <= frame_last ? 12'd0 : write_word + 12'd1;
      end else begin
        write_slot <= write_slot + 3'd1;
      end
    end
  end

  // Slot 3's gate also opens for the frame's last label, which goes straight
  // to memory, so every slot's enable comes from flops alone.
  for (genvar k = 0; k < WORD_LABELS - 1; k++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = store_valid & (write_slot == 3'(k));

    ccl_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (store_valid && !word_full && int'(write_slot) == k) begin
        packed_labels[k] <= store_label;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------------
  logic [11:0]          fetch_word;
  logic                 fetch_done;
  logic                 fetch;
  logic                 memory_read;
  logic [2:0]           memory_bank;
  logic [ADDR_BITS-1:0] memory_address;
  logic [WORD_BITS-1:0] memory_data;
  logic                 memory_last;
  logic                 capture_pending;
  logic [2:0]           capture_bank;
  logic                 capture_last;
  logic                 next_full;
  logic                 next_last;
  logic [2:0]           next_bank;
  logic [WORD_BITS-1:0] current;
  logic [2:0]           current_count;
  logic                 current_last;
  logic                 load;

  assign fetch = reading & !fetch_done & !memory_read & !capture_pending & !next_full;

  assign label_valid = current_count != 3'd0;
  assign label_data  = current[LABEL_BITS-1:0];
  assign load        = next_full & (!label_valid | ((current_count == 3'd1) & label_take));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      fetch_word      <= '0;
      fetch_done      <= 1'b0;
      capture_pending <= 1'b0;
      capture_bank    <= '0;
      capture_last    <= 1'b0;
      next_full       <= 1'b0;
      next_last       <= 1'b0;
      next_bank       <= '0;
      current_count   <= '0;
      current_last    <= 1'b0;
    end else begin
      if (read_start) begin
        reading    <= 1'b1;
        fetch_word <= '0;
        fetch_done <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_word <= fetch_word + 12'd1;
          fetch_done <= fetch_word == LAST_WORD;
        end
        if (label_take && current_last && current_count == 3'd1) begin
          reading <= 1'b0;
        end
      end

      capture_pending <= memory_read;
      if (memory_read) begin
        capture_bank <= memory_bank;
        capture_last <= memory_last;
      end

      if (capture_pending) begin
        next_full <= 1'b1;
        next_last <= capture_last;
        next_bank <= capture_bank;
      end else if (load) begin
        next_full <= 1'b0;
      end

      if (load) begin
        current_count <= next_last ? 3'd4 : 3'd6;
        current_last  <= next_last;
      end else if (label_take && label_valid) begin
        current_count <= current_count - 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory control registers
  // --------------------------------------------------------------------------
  // Pass one writes and pass two reads never overlap, so one set of
  // registers drives the address and data of every bank.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
      memory_read  <= 1'b0;
    end else begin
      memory_write <= store_valid & word_full;
      memory_read  <= fetch;
    end
  end

  // Address and data gates
  logic word_write;
  logic address_load;
  logic address_clk;
  logic data_clk;

  assign word_write   = store_valid & word_full;
  assign address_load = word_write | fetch;

  ccl_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  ccl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (store_valid && word_full) begin
      memory_bank    <= write_word[11:ADDR_BITS];
      memory_address <= write_word[ADDR_BITS-1:0];
      memory_last    <= frame_last;
    end else if (fetch) begin
      memory_bank    <= fetch_word[11:ADDR_BITS];
      memory_address <= fetch_word[ADDR_BITS-1:0];
      memory_last    <= fetch_word == LAST_WORD;
    end
  end

  always_ff @(posedge data_clk) begin
    if (store_valid && word_full) begin : load_data
      memory_data <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_complete <= 1'b0;
    end else begin
      store_complete <= memory_write & memory_last;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [63:0]                     bank_dout [BANKS];
  logic [BANKS-1:0][WORD_BITS-1:0] bank_capture;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic selected;
    logic capture;
    logic capture_clk;

    assign selected = memory_bank == 3'(b);
    assign capture  = capture_pending & (capture_bank == 3'(b)) & unit_enable;

    ccl_sram_1p_512x64 u_memory (
      .clk  (memory_clk),
      .ren  (memory_read & selected),
      .wen  (memory_write & selected),
      .addr (memory_address),
      .din  ({{(64 - WORD_BITS){1'b0}}, memory_data}),
      .dout (bank_dout[b])
    );

    // Capture
    ccl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (capture_pending && capture_bank == 3'(b)) begin
        bank_capture[b] <= bank_dout[b][WORD_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unpacking
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] next_word;

  always_comb begin
    next_word = bank_capture[0];
    for (int b = 1; b < BANKS; b++) begin
      if (next_bank == 3'(b)) begin
        next_word = bank_capture[b];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      current <= next_word;
    end else if (label_take && label_valid) begin
      current <= {{LABEL_BITS{1'b0}}, current[WORD_BITS-1:LABEL_BITS]};
    end
  end

endmodule
