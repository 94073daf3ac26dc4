# ============================================================================
# route.tcl : global and detailed routing of ccl
# ============================================================================

set stage_input 6_cts
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# A little of each layer is left to the detailed router.
set_global_routing_layer_adjustment Metal2-Metal5 0.05
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_design -slew_margin 15 -cap_margin 15
update_channel_group
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
update_channel_group
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells only: decap cells break Metal1 spacing (M1.b) in the kit's
# rule deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $build/reports/route_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $build/reports/route_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/route_slack.txt
report_tns -digits 3 >> $build/reports/route_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/route_slack.txt
report_design_area >> $build/reports/route_slack.txt

save_stage 7_route
