# ============================================================================
# ccl_revb_func.sdc : revision B functional constraints, 100 MHz
# ============================================================================
# Revision B keeps every constraint of revision A and changes only the
# stream budgets: range 5.0 ns (50 % of the period) and label 5.5 ns (55 %)
# each way.
set ccl_core_period 10.0
set ccl_range_share  0.50
set ccl_label_share  0.55
source constraints/ccl_func_common.sdc
