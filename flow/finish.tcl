# ============================================================================
# finish.tcl : final database, DEF and GDS of ccl
# ============================================================================

set stage_input 8_eco
source flow/setup.tcl
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints
set final $build/final
file mkdir $final

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
check_supplies
check_antennas -report_file $build/reports/final_antennas.txt

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
read_extracted 9_final

# The port delays count from the register nearest the mean arrival, so the
# constraints are read again on the extracted tree.
read_constraints
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $build/reports/final_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $build/reports/final_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/final_slack.txt
report_tns -digits 3 >> $build/reports/final_slack.txt
report_worst_slack -max -digits 3 >> $build/reports/final_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/final_slack.txt
report_design_area >> $build/reports/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# An estimate until the testbench's activity is read: every net toggles in
# one clock of ten. The grid is fed at its TopMetal1 straps, where the chip
# top's TopMetal2 straps cross them.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power -corner typ > $build/reports/final_power.txt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typ -source_type STRAPS \
        -voltage_file $build/reports/final_drop_$net.csv
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db      $final/ccl.odb
write_def     $final/ccl.def
write_verilog $final/ccl.v

# The GDS is merged by KLayout from the DEF and the kit's cell layouts.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set layouts [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    lappend lefs $lef
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
}
exec klayout -zz -r scripts/merge_gds.py \
    -rd def=$final/ccl.def -rd gds=$final/ccl.gds -rd top=ccl \
    -rd lefs=[join $lefs] -rd layouts=[join $layouts] \
    -rd lyt=$platform/sg13g2.lyt -rd map=$platform/sg13g2.map >@ stdout 2>@ stderr

# A layout with slew, load or fanout violations is written for inspection,
# but the stage fails.
if {$electrical} {
    error "finish: $electrical slew, load or fanout violations, see $build/reports/final_electrical.txt"
}
