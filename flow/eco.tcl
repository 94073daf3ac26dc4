# ============================================================================
# eco.tcl : timing repair on extracted wires after routing
# ============================================================================

set stage_input 7_route
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
source flow/clock.tcl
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
# The port delays count from the register nearest the mean arrival, which
# the delays added to early branches move. A layout that asks for it reads
# the constraints again after those delays and after each round's
# extraction; the base keeps the reference of the stage's start, which put
# its port paths within 0.03 ns of the final one.
proc repair_round {slow_pins {early_pins {}}} {
    remove_fillers
    global_route -start_incremental
    foreach {pin count} $early_pins {
        set iterm [[ord::get_db_block] findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        # above a region root the delay belongs to the trunk's padding
        set kind [expr {[string match clkbuf_region_* $pin] ? "pad_late" : "late"}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clkbuf_$kind -net_name clknet_$kind
        }
    }
    if {$::eco_port_reference eq "current"} {
        read_constraints
    }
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

# Only an input can take a buffer of its own.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set found {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
        set iterm [[ord::get_db_block] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm isInputSignal]} { lappend found $line $pin }
    }
    return $found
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

# ----------------------------------------------------------------------------
# Early clock branches
# ----------------------------------------------------------------------------
# Routing shortens the tree's wire delays more than the placement estimate
# foresaw, and most where wire dominates, so some branches land early on
# the extracted layout: in run 020's r6 the spare flops and a bus gate's
# branch lay 0.24 ns under the register mean at slow, while sign-off holds
# every register within 0.20 ns of it in shift mode. Each gated branch,
# spare flop and ungated root whose registers lie more than the margin
# under the mean gets sg13g2_buf_2 delay before its clock input, about 0.1
# ns each at slow, in the first round.
proc early_clock_pins {margin step} {
    set block [ord::get_db_block]
    set times [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[[[$block findInst [lindex [split $name /] 0]] getMaster] isBlock]} continue
        with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "eco: no clock arrival at $name"
        }
        set time [expr {($early + $late) / 2}]
        set inst [$block findInst [lindex [split $name /] 0]]
        if {$inst eq "NULL"} { error "eco: no instance for the clock pin $name" }
        if {[[$inst getMaster] isBlock]} continue
        set handle ""
        if {[string match spare_*_flop [$inst getName]]} {
            set handle $name
        } else {
            set iterm [$inst findITerm [lindex [split $name /] end]]
            if {$iterm eq "NULL"} { error "eco: no clock pin $name" }
            foreach net [clock_path_nets $iterm] {
                set driver [clock_driver $net]
                if {$driver eq ""} break
                if {[is_clock_gate $driver]} {
                    set handle "[$driver getName]/CLK"
                    break
                }
                if {[regexp {^clkbuf_(flops|region)_} [$driver getName]]} {
                    set handle "[$driver getName]/A"
                    break
                }
            }
        }
        dict lappend times $handle $time
    }
    set all [concat {*}[dict values $times]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set found {}
    dict for {handle values} $times {
        if {$handle eq "" || [string match *u_memory_gate* $handle]} continue
        set group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set gap [expr {$mean - $margin - [tcl::mathfunc::min {*}$values]}]
        if {$gap <= 0} continue
        set count [expr {max(1, int(round(min($gap, $mean - $group) / $step)))}]
        if {$mean - $group < $step / 2} continue
        lappend found $handle $count
        puts [format "eco: %s, %d registers %.3f ns under the mean at worst, %d delay buffers" \
                  $handle [llength $values] [expr {$mean - [tcl::mathfunc::min {*}$values]}] $count]
    }
    return $found
}

read_extracted 7_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slow_pins {}
set early_pins [early_clock_pins 0.13 0.1]
for {set round 1} {$round <= 4} {incr round} {
    repair_round $slow_pins $early_pins
    set early_pins {}
    read_extracted 8_eco
    if {$::eco_port_reference eq "current"} {
        read_constraints
        read_extracted 8_eco
    }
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
