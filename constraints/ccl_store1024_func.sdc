# ============================================================================
# ccl_store1024_func.sdc : 1024-word label store derivative, 100 MHz
# ============================================================================
# Revision A's budgets, 4.0 ns each way.
set ccl_core_period 10.0
set ccl_range_share  0.40
set ccl_label_share  0.40
source constraints/ccl_func_common.sdc

# ----------------------------------------------------------------------------
# Label store read (clk)
# ----------------------------------------------------------------------------
# The label store captures a bank's output on the second clk edge after the
# read and enables no bank in between, so the read has two cycles and its
# hold stays on the launching edge. The SRAM port monitor of the derivative's
# bench asserts both in every run.
set label_store_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
set label_store_reads [get_pins -of_objects $label_store_macros -filter "direction == output"]
set_multicycle_path -setup 2 -through $label_store_reads
set_multicycle_path -hold 1 -through $label_store_reads
