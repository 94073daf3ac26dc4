# ============================================================================
# check_clock_slew.tcl : slew at every clock tree pin
# ============================================================================
# Run in the layout tool like check_clock.tcl, with STAGE naming the
# database and MODE the constraints (func or shift; MODE_SDC may name a
# revision's functional constraints). Every input pin on a
# clock net is read at every corner: clock buffers, clock gates, register
# and macro clock pins. The plan holds the clock pins of registers, gates
# and macros to 150 ps at typical. Buffer inputs and the other corners are
# reported; the SDC sets no clock path limit, so Liberty's limits hold there.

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

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
set pins {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
    set worst [dict create sink 0.0 buffer 0.0]
    set worst_pin [dict create sink "" buffer ""]
    set over 0
    foreach pin $pins {
        set name [get_full_name $pin]
        set kind [expr {[string match clkbuf* $name] ? "buffer" : "sink"}]
        set slew [pin_slew $pin $corner]
        if {$slew eq ""} {
            lappend faults "$mode $corner: no slew read at $name"
            continue
        }
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind $name
        }
        if {$kind eq "sink" && $corner eq "typ" && $slew > $typical_limit} {
            incr over
            if {$over <= 10} { lappend faults [format "%s typ: %.3f ns at %s over %.3f" $mode $slew $name $typical_limit] }
        }
    }
    foreach kind {sink buffer} {
        puts [format "%-5s %-5s largest slew at a %-6s pin %.3f ns (%s)" $mode $corner $kind \
                  [dict get $worst $kind] [dict get $worst_pin $kind]]
    }
    if {$over > 10} { lappend faults "$mode typ: [expr {$over - 10}] more clock pins over $typical_limit" }
}

foreach fault $faults { puts "FAIL $fault" }
puts "check_clock_slew: [llength $faults] faults"
if {[llength $faults]} { exit 1 }
