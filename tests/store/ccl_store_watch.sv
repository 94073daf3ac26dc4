// ============================================================================
// ccl_store_watch.sv : label store accesses counted by macro
// ============================================================================
`timescale 1ns/1ps

package ccl_store_counts;

  localparam int BANKS       = ccl_pkg::STORE_BANKS;
  localparam int FRAME_WORDS = 2731;
  localparam int BANK_WORDS  = ccl_pkg::STORE_WORDS;

  longint accesses [BANKS];
  int     monitors = 0;
  int     unplaced = 0;

  // The bank index stands in the macro's path as g_bank[b], in the RTL and
  // in every netlist
  function automatic int bank_of(string where);
    for (int i = 0; i + 8 < where.len(); i++) begin
      if (where.substr(i, i + 6) == "g_bank[" && where[i + 8] == "]") begin
        if (where[i + 7] >= "0" && where[i + 7] - "0" < BANKS) return where[i + 7] - "0";
      end
    end
    return -1;
  endfunction

  // Words fill the macros in order, so bank b holds the BANK_WORDS words
  // from BANK_WORDS * b on, and each word is written once and read once in a
  // frame
  function automatic longint frame_accesses(int bank);
    int words = FRAME_WORDS - bank * BANK_WORDS;
    if (words > BANK_WORDS) words = BANK_WORDS;
    return 2 * words;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Enabled cycles of one label store macro
// ----------------------------------------------------------------------------
module ccl_store_watch (
  input wire clock,
  input wire enable
);

  int bank = -1;

  initial begin
    bank = ccl_store_counts::bank_of($sformatf("%m"));
    if (bank < 0) ccl_store_counts::unplaced++;
    else ccl_store_counts::monitors++;
  end

  always @(posedge clock)
    if (bank >= 0 && enable === 1'b1) ccl_store_counts::accesses[bank]++;

endmodule

// ----------------------------------------------------------------------------
// Verdict when the bench finishes
// ----------------------------------------------------------------------------
module ccl_store_check;

  import ccl_store_counts::*;

  final begin
    longint total = 0;
    longint frames;
    int     faults = 0;

    foreach (accesses[b]) total += accesses[b];
    frames = total / (2 * FRAME_WORDS);

    if (monitors != BANKS || unplaced != 0) begin
      $display("STORE FAIL: %0d label store macros found, %0d without a bank, expected %0d", monitors, unplaced, BANKS);
      faults++;
    end else if (frames == 0 || total % (2 * FRAME_WORDS) != 0) begin
      $display("STORE FAIL: %0d accesses are not a whole number of frames", total);
      faults++;
    end else begin
      foreach (accesses[b]) begin
        $display("STORE bank %0d: %0d accesses, expected %0d", b, accesses[b], frames * frame_accesses(b));
        if (accesses[b] != frames * frame_accesses(b)) faults++;
      end
    end

    if (faults == 0) $display("STORE PASS: %0d frames", frames);
    else $display("STORE FAIL: %0d faults", faults);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist  ccl_store_watch store_watch (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist ccl_store_watch store_watch (.clock(A_CLK), .enable(A_MEN));
bind ccl_tb ccl_store_check store_check ();
