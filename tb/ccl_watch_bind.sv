// ============================================================================
// ccl_watch_bind.sv : SRAM port monitors bound into the macros
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Clock edges and enabled cycles of one SRAM port
// ----------------------------------------------------------------------------
// Bound to the macros, because they stay instances with their own names in
// the RTL, in the flattened netlist of the mutants and in the gate netlists,
// where the clock gate cells are flattened away.
module ccl_port_watch (
  input wire clock,
  input wire enable
);

  int id = -1;

  initial id = ccl_watch::enrol($sformatf("%m"));

  always @(posedge clock)
    if (id >= 0) begin
      ccl_watch::edges[id]++;
      if (enable === 1'b1) ccl_watch::enabled[id]++;
    end

endmodule

// The sign-off bench leaves these out, because its design check rejects a
// bench that reaches inside the design. tb/run.sh adds them with +watch_srams.
bind RM_IHPSG13_1P_512x64_c2_bm_bist  ccl_port_watch port_a_watch (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist  ccl_port_watch port_a_watch (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist  ccl_port_watch port_b_watch (.clock(B_CLK), .enable(B_MEN));
bind RM_IHPSG13_2P_1024x32_c2_bm_bist ccl_port_watch port_a_watch (.clock(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_2P_1024x32_c2_bm_bist ccl_port_watch port_b_watch (.clock(B_CLK), .enable(B_MEN));
