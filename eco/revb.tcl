# ============================================================================
# revb.tcl : revision B I/O ECO on the routed revision A database
# ============================================================================

set stage_input start
source flow/setup.tcl
source flow/checks.tcl
set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As in the flow, the scan enable is left free so that its paths are timed
# too. A constraint that names nothing stops the ECO. The one netlist serves
# both grades, so the ECO is repaired at 125 MHz, whose budgets are the
# tighter ones.
set ::clock_tree_built 1
set ::ccl_scan_en_free 1
set revb_sdc constraints/ccl_revb_func_125mhz.sdc
with_output_to_variable messages { read_sdc $revb_sdc }
puts -nonewline $messages
if {[regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages]} {
    error "constraints: warnings while reading $revb_sdc"
}

# ----------------------------------------------------------------------------
# Edit rounds
# ----------------------------------------------------------------------------
proc is_filler {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }
proc is_diode  {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

# Every cell with its master and place.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# The cells that are new, or have another master or place, since a snapshot.
proc changed_cells {before} {
    set cells {}
    dict for {name place} [cell_places] {
        if {![dict exists $before $name] || [dict get $before $name] ne $place} {
            lappend cells [[ord::get_db_block] findInst $name]
        }
    }
    return $cells
}

proc clock_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc limit_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}

# The stream interfaces, whose budgets and pins the ECO changes.
set stream_inputs  {rng_valid rng_data[*] lbl_ready}
set stream_outputs {rng_ready lbl_valid lbl_data[*] lbl_frame_start lbl_row_end}

# Worst setup and hold slack of each stream interface, written to a file.
# Returns the worst of them.
proc report_streams {file} {
    set streams [list \
        "range inputs"  [list -from [get_ports {rng_valid rng_data[*]}]] \
        "range output"  [list -to [get_ports rng_ready]] \
        "label input"   [list -from [get_ports lbl_ready]] \
        "label outputs" [list -to [get_ports {lbl_valid lbl_data[*] lbl_frame_start lbl_row_end}]]]
    set worst inf
    set handle [open $file w]
    puts $handle [format "%-14s %8s %8s" interface setup hold]
    foreach {name points} $streams {
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths {*}$points -path_delay $delay -group_path_count 1] 0]
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            lappend slacks [format %.3f $slack]
        }
        puts $handle [format "%-14s %8s %8s" $name {*}$slacks]
    }
    close $handle
    return $worst
}

# The gates and buffers between the stream ports and their registers.
proc stream_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [concat [get_fanout -from [get_ports $::stream_inputs] -only_cells] \
                         [get_fanin -to [get_ports $::stream_outputs] -only_cells]] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} { dict set cells [$inst getName] $inst }
    }
    dict values $cells
}

proc begin_edits {} {
    remove_fillers
    global_route -start_incremental
}

# Only the changed cells are legalized, with every other cell locked. The
# nets on their pins lose their wires and are routed again around the rest.
proc finish_edits {cells nets round} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement

    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "revb: $round, [llength $cells] cells placed and [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $::reports/revb_${round}_congestion.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_supplies
    detailed_route -output_drc $::reports/revb_${round}_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    set antennas [check_antennas -report_file $::reports/revb_${round}_antennas.txt]
    if {$antennas} {
        error "antennas: $antennas violations after the $round round"
    }
}

# ----------------------------------------------------------------------------
# Revision A as routed
# ----------------------------------------------------------------------------
read_extracted start
report_streams $reports/revb_start_streams.txt
set start_setup  [worst_slack -max]
set start_hold   [worst_slack -min]
set start_misses [limit_misses]
set start_places [cell_places]

# Every clock net keeps its pins, and every cell that drives one stays as
# it is.
set start_clocks {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set start_clocks [$net getName] [clock_pins $net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
    }
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "revb: [dict size $start_clocks] clock nets and [llength $clock_cells] clock cells held"

begin_edits

# ----------------------------------------------------------------------------
# Label pins on the north edge
# ----------------------------------------------------------------------------
# West to east, in the order that revision A gives them from south to north
# on the east edge.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}
set north_pins [concat lbl_ready [bus lbl_data 16] lbl_row_end lbl_frame_start lbl_valid]

set dbu        [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set core_top   [expr {[$core yMax] / $dbu}]

# The span free of macros starts east of the label store and its halo.
set macro_halo 12.0
set span_margin 18.0
set span_west 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] / $dbu > $core_top - 100.0} {
        set span_west [expr {max($span_west, [$box xMax] / $dbu + $macro_halo + $span_margin)}]
    }
}

# Pins keep clear of the supply straps, whose via stacks fill every layer
# down to the rails along the top row.
set row_height 3.78
set strap_clearance 1.5
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire yMax] / $dbu < $core_top - $row_height} continue
            if {[$wire xMax] - [$wire xMin] > [um 10.0]} continue
            lappend straps [list [expr {[$wire xMin] / $dbu - $strap_clearance}] \
                                 [expr {[$wire xMax] / $dbu + $strap_clearance}]]
        }
    }
}

# The pins are laid out from the east end of the group, 40 um from the
# corner as on the east edge of revision A, every eighth Metal4 track.
set pin_layer  Metal4
set pin_size   {0.30 1.00}
set pin_pitch  8
set corner_gap 40.0
set track      0.48
set places {}
set step [expr {round(($die_width - $corner_gap) / $track)}]
while {[llength $places] < [llength $north_pins]} {
    set x [expr {$step * $track}]
    if {$x < $span_west} {
        error "pins: the north span from $span_west um holds only [llength $places] label pins"
    }
    set blocked 0
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set blocked 1 }
    }
    if {$blocked} {
        incr step -1
        continue
    }
    set places [linsert $places 0 [format %.2f $x]]
    incr step -$pin_pitch
}

set handle [open $reports/revb_pin_order.txt w]
foreach pin $north_pins x $places {
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {$die_height - 0.5}]] \
        -pin_size $pin_size -force_to_die_boundary
    puts $handle [format "%-16s north  %8.2f" $pin $x]
}
close $handle
puts "revb: label pins on the north edge from x = [lindex $places 0] to [lindex $places end] um"

# ----------------------------------------------------------------------------
# Port buffers under their pins
# ----------------------------------------------------------------------------
# Each label port has one buffer, which moves into the top row beneath its
# pin. An antenna diode beside the buffer's input goes with it. Where hold
# repair made a port's buffer a delay gate, the delay gate moves, so that
# the port keeps its hold.
set diode_reach 10.0
set moved {}
foreach pin $north_pins {
    set bterm [$block findBTerm $pin]
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![is_diode [$iterm getInst]]} { lappend buffers [$iterm getInst] }
    }
    set master [[[lindex $buffers 0] getMaster] getName]
    if {[llength $buffers] != 1 || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        error "buffers: port $pin has no single buffer on its net"
    }
    set buffer [lindex $buffers 0]

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$buffer getLocation] old_x old_y
    set new_x [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}]
    set new_y [expr {[$core yMax] - [um $row_height]}]

    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        set diode [$iterm getInst]
        if {![is_diode $diode]} continue
        lassign [$diode getLocation] diode_x diode_y
        if {abs($diode_x - $old_x) > [um $diode_reach] || abs($diode_y - $old_y) > [um $diode_reach]} continue
        $diode setLocation [expr {$new_x + $diode_x - $old_x}] [expr {$new_y + $diode_y - $old_y}]
        lappend moved $diode
    }
    $buffer setLocation $new_x $new_y
    lappend moved $buffer
}

# The port nets change their pins as well as their buffers.
set port_nets {}
foreach pin $north_pins {
    set net [[$block findBTerm $pin] getNet]
    dict set port_nets [$net getName] $net
}
finish_edits $moved $port_nets pins

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# A stream path that the new pins or budgets break, or a limit that the
# moved cells break, is repaired by sizing and buffering. Only the gates and
# buffers of the stream paths may change, since a miss elsewhere is one of
# revision A.
read_extracted ccl
if {[report_streams $reports/revb_pins_streams.txt] < 0.0 || [limit_misses] > $start_misses} {
    set before [cell_places]
    begin_edits
    set free {}
    foreach inst [stream_cells] { dict set free [$inst getName] 1 }
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [dict exists $free [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
    repair_design
    repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_cell_moves -skip_remap -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05 -hold_missed_only -allow_setup_violations -skip_cell_moves
    foreach inst $kept { $inst setDoNotTouch 0 }
    finish_edits [changed_cells $before] {} repair
    read_extracted ccl
}

set stream_slack [report_streams $reports/revb_streams.txt]
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $reports/revb_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $reports/revb_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/revb_electrical.txt
report_wns -digits 3 > $reports/revb_slack.txt
report_tns -digits 3 >> $reports/revb_slack.txt
report_worst_slack -max -digits 3 >> $reports/revb_slack.txt
report_worst_slack -min -digits 3 >> $reports/revb_slack.txt
puts [read_file $reports/revb_slack.txt]

# The ECO answers for the stream paths and for the limits, and may not
# deepen a miss. A miss that revision A has by itself is only noted.
set end_setup [worst_slack -max]
set end_hold  [worst_slack -min]
if {$stream_slack < 0.0} {
    error "timing: a stream interface misses its revision B budget, see $reports/revb_streams.txt"
}
if {[limit_misses] > $start_misses} {
    error "timing: [limit_misses] slew, load or fanout misses against $start_misses at the start"
}
if {($end_setup < 0.0 && $end_setup < $start_setup - 0.01) || ($end_hold < 0.0 && $end_hold < $start_hold - 0.01)} {
    error [format "timing: worst slack %.3f ns setup and %.3f ns hold, against %.3f and %.3f ns at the start" \
               $end_setup $end_hold $start_setup $start_hold]
}
if {$end_setup < 0.0 || $end_hold < 0.0} {
    puts [format "revb: revision A misses by itself, %.3f ns setup and %.3f ns hold" $start_setup $start_hold]
}

# ----------------------------------------------------------------------------
# Disturbance
# ----------------------------------------------------------------------------
# Cells added, resized and moved count together against the limit of 400.
# A clock net that gained or lost a pin, or a clock cell that changed,
# stops the ECO.
set added {}
set resized {}
set displaced {}
set removed {}
set end_places [cell_places]
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend added $name
        continue
    }
    set start [dict get $start_places $name]
    if {[lindex $place 0] ne [lindex $start 0]} { lappend resized $name }
    if {[lrange $place 1 end] ne [lrange $start 1 end]} { lappend displaced $name }
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} { lappend removed $name }
}

set clock_faults {}
dict for {name pins} $start_clocks {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend clock_faults "$name removed"
    } elseif {[clock_pins $net] ne $pins} {
        lappend clock_faults "$name changed its pins"
    }
}
foreach inst $clock_cells {
    set name [$inst getName]
    if {$name in $resized || $name in $displaced} { lappend clock_faults "$name changed" }
}

set touched [expr {[llength $added] + [llength $resized] + [llength $displaced]}]
set handle [open $reports/revb_cells.txt w]
puts $handle [format "%-10s %5d" added   [llength $added]]
puts $handle [format "%-10s %5d" resized [llength $resized]]
puts $handle [format "%-10s %5d" moved   [llength $displaced]]
puts $handle [format "%-10s %5d" removed [llength $removed]]
puts $handle [format "%-10s %5d" touched $touched]
foreach {kind names} [list added $added resized $resized moved $displaced removed $removed] {
    foreach name [lsort $names] { puts $handle "$kind $name" }
}
close $handle
puts "revb: cells added [llength $added], resized [llength $resized], moved [llength $displaced],\
      removed [llength $removed]"

if {[llength $clock_faults]} {
    error "clock tree: [join [lrange $clock_faults 0 9] {; }]"
}
if {$touched > 400} {
    error "disturbance: $touched cells touched, over 400"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
check_placement
write_db      $build/ccl.odb
write_def     $build/ccl.def
write_verilog $build/ccl.v

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set layouts [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    set lef $platform/lef/$macro.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$macro.lef }
    lappend lefs $lef
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
}
exec klayout -zz -r scripts/merge_gds.py \
    -rd def=$build/ccl.def -rd gds=$build/ccl.gds -rd top=ccl \
    -rd lefs=[join $lefs] -rd layouts=[join $layouts] \
    -rd lyt=$platform/sg13g2.lyt -rd map=$platform/sg13g2.map >@ stdout 2>@ stderr
