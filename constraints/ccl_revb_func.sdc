# ============================================================================
# ccl_revb_func.sdc : functional mode constraints of revision B
# ============================================================================

# Revision B keeps every constraint of revision A and changes only the
# stream budgets. The revision A file sets core_clock to the mean arrival of
# clk, and a later delay on the same port and clock replaces its value.
source constraints/ccl_func.sdc

# ----------------------------------------------------------------------------
# Range input interface (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 5.0 [get_ports {rng_valid rng_data[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports rng_ready]

# ----------------------------------------------------------------------------
# Label output interface (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -max 5.5 [get_ports lbl_ready]
set_output_delay {*}$core_clock -max 5.5 [get_ports {lbl_valid lbl_data[*] lbl_frame_start lbl_row_end}]
