# ============================================================================
# ccl_func_125mhz.sdc : revision A functional constraints, 125 MHz
# ============================================================================
# Range and label streams 3.2 ns each way, 40 % of the 8 ns period. The
# layout is built and repaired against this file.
set ccl_core_period 8.0
set ccl_range_share  0.40
set ccl_label_share  0.40
source constraints/ccl_func_common.sdc
