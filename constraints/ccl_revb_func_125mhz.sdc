# ============================================================================
# ccl_revb_func_125mhz.sdc : revision B functional constraints, 125 MHz
# ============================================================================
# Range 4.0 ns (50 % of the 8 ns period) and label 4.4 ns (55 %) each way.
# Revision B's ECO is repaired against this file.
set ccl_core_period 8.0
set ccl_range_share  0.50
set ccl_label_share  0.55
source constraints/ccl_func_common.sdc
