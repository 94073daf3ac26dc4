# ============================================================================
# place.tcl : placement, scan stitching and repair of ccl
# ============================================================================

set stage_input 4_pdn
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
read_constraints
file mkdir $build/reports
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Registers by their pins, and spare cells
# ----------------------------------------------------------------------------
source flow/anchors.tcl
anchor_registers
align_capture_flops
source flow/spares.tcl
place_spare_clusters

# The rest of the constant pins share ties by place.
source flow/ties.tcl
share_logic_ties [um 60.0]
puts "ties: [remove_idle_ties] ties of synthesis removed"

# The fixed clusters took places that global placement had filled. A second
# pass spreads those cells again, so that legalization moves none far.
global_placement -incremental -density $place_density -skip_io
anchor_capture_cones
place_macro_ties [um 12.0]
if {$gate_centre_registers > 0} {
    centre_clock_gates $gate_centre_registers
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan.tcl
stitch_scan_chains
read_constraints
check_constraints $build/reports/place_check_setup.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off times the slow corner with 12 % more RC than nominal extraction,
# so slew and load are repaired with a margin of 15 %.
estimate_parasitics -placement
buffer_ports -inputs -outputs
source flow/trunk.tcl
source flow/scan_enable.tcl
build_scan_enable_tree
repair_design -slew_margin 15 -cap_margin 15
update_channel_group 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
update_channel_group 1
detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area > $build/reports/place_area.txt
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
        > $build/reports/place_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 > $build/reports/place_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/place_slack.txt
report_tns -digits 3 >> $build/reports/place_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/place_slack.txt
check_constraints $build/reports/place_check_setup.txt
check_supplies

save_stage 5_place

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
