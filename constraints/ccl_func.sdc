# ============================================================================
# ccl_func.sdc : revision A functional constraints, 100 MHz
# ============================================================================
# Range and label streams 4.0 ns each way, 40 % of the 10 ns period.
set ccl_core_period 10.0
set ccl_range_share  0.40
set ccl_label_share  0.40
source constraints/ccl_func_common.sdc
