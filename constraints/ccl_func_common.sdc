# ============================================================================
# ccl_func_common.sdc : functional mode constraints of ccl at any grade
# ============================================================================
# Each grade's file sets the core period and the stream budgets' shares of
# it, then reads this one:
#   ccl_core_period   clk period in ns
#   ccl_range_share   range stream budget, each way, as a share of the period
#   ccl_label_share   label stream budget, each way, as a share of the period
# Every bound that is one core period here is that period, so each grade
# gets its own. hclk, the bus budget and scan shift do not change with it.
foreach name {ccl_core_period ccl_range_share ccl_label_share} {
    if {![info exists $name]} {
        error "ccl_func_common.sdc: $name is not set; read a grade's file, such as ccl_func.sdc"
    }
}

# Budgets as shares of the period, in ps steps
set range_budget [expr {round($ccl_range_share * $ccl_core_period * 1000.0) / 1000.0}]
set label_budget [expr {round($ccl_label_share * $ccl_core_period * 1000.0) / 1000.0}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $ccl_core_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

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
# Scan is off in this mode. The layout flow sets ccl_scan_en_free so that the
# scan enable's paths get setup and hold repair too.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::ccl_scan_en_free] && $::ccl_scan_en_free} {
    set scan_en_free 1
} else {
    set scan_en_free 0
    # scan enable held low, the functional path of every scan flop is timed
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Range input interface (clk)
# ----------------------------------------------------------------------------
set range_inputs [get_ports {rng_valid rng_data[*]}]
set_input_delay  {*}$core_clock -max $range_budget $range_inputs
set_input_delay  {*}$core_clock -min 0.0 $range_inputs
set_output_delay {*}$core_clock -max $range_budget [get_ports rng_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports rng_ready]

# ----------------------------------------------------------------------------
# Label output interface (clk)
# ----------------------------------------------------------------------------
set label_outputs [get_ports {lbl_valid lbl_data[*] lbl_frame_start lbl_row_end}]
set_input_delay  {*}$core_clock -max $label_budget [get_ports lbl_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports lbl_ready]
set_output_delay {*}$core_clock -max $label_budget $label_outputs
set_output_delay {*}$core_clock -min 0.0 $label_outputs

# ----------------------------------------------------------------------------
# AHB-Lite interface (hclk)
# ----------------------------------------------------------------------------
set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$bus_clock -max 9.0 $bus_inputs
set_input_delay  {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 9.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# The bus releases hresetn on an hclk edge, so it is timed as recovery and
# removal against the bus budget.
set_input_delay  {*}$bus_clock -max 9.0 [get_ports hresetn]
set_input_delay  {*}$bus_clock -min 0.0 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Scan ports (chains 0 to 6 on clk, chain 7 on hclk)
# ----------------------------------------------------------------------------
# Scan ports carry no data in this mode and have no budget. Each keeps its
# chain's clock, for hold, and a bound of one core period in place of a
# budget.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock 0.0 $core_scan_in
set_output_delay {*}$core_clock 0.0 $core_scan_out
set_input_delay  {*}$bus_clock  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock  0.0 [get_ports {scan_out[7]}]
set_max_delay $ccl_core_period -from [get_ports {scan_in[*]}]
set_max_delay $ccl_core_period -to   [get_ports {scan_out[*]}]

# The layout flow frees the scan enable on clk, so that its paths get hold
# repair. Its paths to the hclk chain are then crossings, bounded below.
# The enable only changes in shift, whose 40 ns period is timed at
# sign-off by the shift mode, so its setup here is given the cycles of one
# shift period. The hold delay at the root of its tree would otherwise not
# fit a core period. The -add_delay lets the file be read again after the
# clock tree.
if {$scan_en_free} {
    set shift_cycles [expr {int(40.0 / $ccl_core_period)}]
    set_input_delay {*}$core_clock -max 2.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 -add_delay [get_ports scan_en]
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the clear pins of its synchronizer,
# whose second stage takes care of metastability. The zero input delay only
# names its clock. The wire is bounded to one core period and has no hold
# requirement.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_max_delay $ccl_core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing is a synchronizer or data
# held stable under a synchronized qualifier, so its wire is bounded to one
# core period and the hold check is dropped.
set_max_delay $ccl_core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $ccl_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
