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
# nanosecond and slew at SRAM pins past their limit. A round repairs on the
# routes' own estimate and routes the changed nets again around the rest.
# Repair mends too little of a slew that a detour of the detailed router
# causes, so a pin whose extracted slew is over its limit gets a buffer of
# its own beside it in the next round. Rounds go on while the extracted
# layout misses setup or hold or leaves such violations, four at most.
proc repair_round {slow_pins} {
    remove_fillers
    global_route -start_incremental
    foreach pin $slow_pins {
        set iterm [[ord::get_db_block] findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location \
            -buffer_name pin_buffer -net_name pin_net
    }
    estimate_parasitics -global_routing
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin 0.1 -allow_setup_violations
    repair_design -slew_margin 15 -cap_margin 15
    update_channel_group
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_supplies
    detailed_route -output_drc $::build/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
}

proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text
}

# Sign-off extracts the slow corner with 12 % more capacitance than the
# nominal SPEF that the flow reads, and an SRAM input that read 0.59 ns here
# read 0.628 ns there, over the macros' 0.5952 ns limit. Every macro signal
# input is therefore held here to 85 % of that limit, the lower of the two
# that the macros' slow views give, and one over it gets its own buffer too.
# At 88 % a label store data input of the 125 MHz base passed here and read
# 0.5968 ns at sign-off (run 015).
set macro_slew_limit [expr {0.85 * 0.5952}]

proc slow_macro_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            with_output_to_variable text { report_slews -corner slow [get_pins $pin] }
            if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
                error "eco: no slew read at $pin"
            }
            if {max($rise, $fall) > $::macro_slew_limit} { lappend found $pin }
        }
    }
    return $found
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}

read_extracted 7_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slow_pins {}
for {set round 1} {$round <= 4} {incr round} {
    repair_round $slow_pins
    read_extracted 8_eco
    set macro_pins [slow_macro_pins]
    set slow_pins [lsort -unique [concat [lmap {line pin} [slew_violators] {set pin}] $macro_pins]]
    set violations [expr {[electrical_violations] + [llength $macro_pins]}]
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "eco: round %d leaves %d slew, load or fanout violations (%d at macro inputs), setup %.3f ns, hold %.3f ns" \
              $round $violations [llength $macro_pins] $setup $hold]
    if {$violations == 0 && $setup >= 0 && $hold >= 0} break
}
check_antennas -report_file $build/reports/eco_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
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
