# ============================================================================
# ccl_irq_func.sdc : frame interrupt output, functional mode
# ============================================================================
# Read after a grade's functional constraints, which create hclk and load
# every output.

source /opt/signoff/sdc.tcl
set bus_clock [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Interrupt output (hclk)
# ----------------------------------------------------------------------------
set_output_delay {*}$bus_clock -max 9.0 [get_ports irq]
set_output_delay {*}$bus_clock -min 0.0 [get_ports irq]
