# ============================================================================
# cts.tcl : clock trees, timing and hold repair of ccl
# ============================================================================

set stage_input 5_place
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
read_constraints

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# IHP's fanout limit of 8 binds the clocks too, so leaves take eight sinks at
# most. The skew bound keeps every register near the mean arrival, as the
# port budgets count from there. Routing adds skew, so the tree aims at 0.1
# ns with leaf clusters of 40 um at most, which left 0.37 ns at slow after
# routing where 60 um left 0.54.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
    -max_skew 0.10 -balance_levels
set_propagated_clock [all_clocks]
update_channel_group
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints
check_constraints $build/reports/cts_check_setup.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs is worst at slow, so hold is repaired with all corners
# loaded, with a margin of 0.1 ns.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_timing -setup -setup_margin 0.0
update_channel_group
detailed_placement
check_placement
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $build/reports/cts_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $build/reports/cts_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/cts_slack.txt
report_tns -digits 3 >> $build/reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/cts_slack.txt
report_design_area >> $build/reports/cts_slack.txt

save_stage 6_cts
