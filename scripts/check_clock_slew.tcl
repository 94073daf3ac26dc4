# ============================================================================
# check_clock_slew.tcl : slew at every clock tree pin
# ============================================================================
# Run in the layout tool like check_clock.tcl, with STAGE naming the
# database and MODE the constraints (func or shift; MODE_SDC may name a
# revision's functional constraints). Every pin of the clk and hclk trees
# is read at every corner, from the ports through buffers and clock gates:
# their inputs and outputs and the register and macro clock pins. Every
# one stays within the SDC's clock path limit of 0.25 ns, and the clock
# pins of registers, gates and macros within 150 ps at typical.

set stage_input $::env(STAGE)
set mode        $::env(MODE)
source flow/setup.tcl
set ::clock_tree_built 1
if {$mode eq "func" && [info exists ::env(MODE_SDC)]} {
    read_sdc $::env(MODE_SDC)
} elseif {$mode eq "func"} {
    read_constraints
} elseif {$mode eq "shift"} {
    read_sdc constraints/ccl_shift.sdc
} else {
    puts "FAIL unknown mode $mode"
    exit 1
}
if {![file exists $build/$stage_input.spef]} {
    puts "FAIL no extracted parasitics for $stage_input"
    exit 1
}
foreach corner {slow fast typ} { read_spef -corner $corner $build/$stage_input.spef }

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set typical_limit 0.150
set tree_limit    0.250

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
proc passes_clock {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]
}

set pins {}
set sinks [dict create]
set nets [list [[ord::get_db_block] findNet clk] [[ord::get_db_block] findNet hclk]]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend pins [get_pins $name]
        if {[$iterm isOutputSignal]} continue
        if {[passes_clock $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
            set output [$inst getFirstOutput]
            if {[[$output getMTerm] getName] in {X Y GCLK}} { lappend nets [$output getNet] }
        } else {
            dict set sinks $name 1
        }
    }
}
if {[llength $pins] < 1000} {
    puts "FAIL only [llength $pins] clock pins found"
    exit 1
}

# The greatest rising or falling slew that report_slews prints for a pin
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
    set values [regexp -all -inline {[0-9]+\.[0-9]+:([0-9]+\.[0-9]+)} $text]
    if {[llength $values] != 4} { return "" }
    expr {max([lindex $values 1], [lindex $values 3])}
}

set faults {}
foreach corner {slow fast typ} {
    set worst [dict create sink 0.0 tree 0.0]
    set worst_pin [dict create sink "" tree ""]
    set over_typical 0
    set over_tree 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
        set slew [pin_slew $pin $corner]
        if {$slew eq ""} {
            lappend faults "$mode $corner: no slew read at $name"
            continue
        }
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind $name
        }
        if {$slew > $tree_limit} {
            incr over_tree
            if {$over_tree <= 10} { lappend faults [format "%s %s: %.3f ns at %s over %.3f" $mode $corner $slew $name $tree_limit] }
        }
        if {$kind eq "sink" && $corner eq "typ" && $slew > $typical_limit} {
            incr over_typical
            if {$over_typical <= 10} { lappend faults [format "%s typ: %.3f ns at %s over %.3f" $mode $slew $name $typical_limit] }
        }
    }
    foreach kind {sink tree} {
        puts [format "%-5s %-5s largest slew at a %-4s pin %.3f ns (%s)" $mode $corner $kind \
                  [dict get $worst $kind] [dict get $worst_pin $kind]]
    }
    if {$over_tree > 10} { lappend faults "$mode $corner: [expr {$over_tree - 10}] more clock tree pins over $tree_limit" }
    if {$over_typical > 10} { lappend faults "$mode typ: [expr {$over_typical - 10}] more clock pins over $typical_limit" }
}

foreach fault $faults { puts "FAIL $fault" }
puts "check_clock_slew: [llength $faults] faults"
if {[llength $faults]} { exit 1 }
