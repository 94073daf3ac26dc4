# ============================================================================
# ccl_shift.sdc : scan shift mode constraints of ccl
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# Every pin of both trees, buffers and gates included, switches within
# 0.25 ns, which the slow corner binds.
set_max_transition -clock_path 0.25 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Operating conditions
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Test mode bypasses the reset synchronizer and opens the clock gates to the
# scan enable. The scan enable itself stays free, so that both its shift and
# its capture transitions are timed.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Core clock ports (clk)
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rng_valid rng_data[*] lbl_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rng_ready lbl_valid lbl_data[*] lbl_frame_start lbl_row_end
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min  0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# Bus clock ports (hclk)
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]
set_input_delay  {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay  {*}$bus_clock -min  0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min  0.0 $bus_outputs

# ----------------------------------------------------------------------------
# Scan enable (clk)
# ----------------------------------------------------------------------------
# The tester drives scan_en and both shift clocks from one time base, so the
# enable is timed against clk alone. Its paths into the hclk chain are then
# ordinary clk to hclk paths, timed for setup and hold like the rest.
set_input_delay  {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_clock -min  0.0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n stays asynchronous in test. It reaches only the clear pins of its
# synchronizer. The bound covers the 10 ns outside the block and one core
# period inside it, with no hold check.
set_input_delay  {*}$core_clock -max 10.0 [get_ports rst_n]
set_input_delay  {*}$core_clock -min  0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# Between registers the shift clocks are as unrelated as the functional ones,
# and no chain mixes them. Crossings from a register of one clock to the
# other keep a bound of one shift period and no hold check. Paths from ports
# stay fully timed.
set core_registers [all_registers -clock clk]
set bus_registers  [all_registers -clock hclk]
set_max_delay 40.0 -ignore_clock_latency -from $core_registers -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from $bus_registers  -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks hclk]
set_false_path -hold -from $bus_registers  -to [get_clocks clk]
