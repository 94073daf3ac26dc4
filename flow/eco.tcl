# ============================================================================
# eco.tcl : timing repair on extracted wires after routing
# ============================================================================

set stage_input 7_route
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Wires that the detailed router lengthened move slack by some tenths of a
# nanosecond. Repair works on extracted parasitics, then the changed nets are
# routed again around the rest.
read_extracted 7_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
update_channel_group
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted 8_eco
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $build/reports/eco_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $build/reports/eco_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/eco_slack.txt
report_tns -digits 3 >> $build/reports/eco_slack.txt
report_worst_slack -max -digits 3 >> $build/reports/eco_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/eco_slack.txt
report_design_area >> $build/reports/eco_slack.txt

save_stage 8_eco
