# ============================================================================
# ccl_irq_shift.sdc : frame interrupt output, scan shift mode
# ============================================================================
# Read after ccl_shift.sdc, whose bus outputs are listed by name and so
# leave irq out.

source /opt/signoff/sdc.tcl
set bus_clock [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Interrupt output (hclk)
# ----------------------------------------------------------------------------
set_output_delay {*}$bus_clock -max 10.0 [get_ports irq]
set_output_delay {*}$bus_clock -min  0.0 [get_ports irq]
