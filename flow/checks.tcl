# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every endpoint is timed and every clock reaches its registers. Input
# ports that the RTL leaves unread (rng_data[31:19] are reserved) drive
# nothing; once port delays take a reference pin after the tree, the timer
# lists them as unconstrained endpoints, and they are only noted.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks > $report
    set block [ord::get_db_block]
    set faults {}
    set unread {}
    foreach line [split [read_file $report] "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [[$bterm getNet] getITermCount] == 0} {
            lappend unread $name
        } elseif {![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} {
            lappend faults $name
        }
    }
    if {[llength $unread]} {
        puts "constraints: unread input ports [join $unread]"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] "\n"]
        error "constraints: check_setup reports [llength $faults] lines, see $report"
    }
}

proc read_file {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is placed and fixed inside the core, on the manufacturing grid,
# and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS, and both nets form
# one grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] supply pins unconnected, first [lrange $faults 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
