# ============================================================================
# pins.tcl : pin order and sides of ccl
# ============================================================================

set stage_input 2_macros
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# Order by side
# ----------------------------------------------------------------------------
# South and north run west to east, west and east run south to north.
set south_pins [concat clk rst_n hclk hresetn hsel [bus htrans 2] hwrite [bus hsize 3] hready \
                    [bus haddr 12] [bus hwdata 32] hreadyout hresp [bus hrdata 32] \
                    scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
set west_pins  [concat rng_valid rng_ready [bus rng_data 32]]
set label_pins [concat lbl_ready [bus lbl_data 16] lbl_row_end lbl_frame_start lbl_valid]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Edge pins sit on Metal4 (south, north) or Metal3 (west, east), centred on
# a track of their layer. The clock pin is the westmost of the south edge,
# with the bus and scan pins after it, west of the line buffers. On the
# base the range pins are centred on the west edge, and the label pins run
# down the east edge from its north end. On the square the range pins are
# centred below the label store column, and the label pins on the north
# edge east of it. The 1024-word derivative keeps the base's label pins and
# centres its range pins below the label store, whose pair reaches below
# the middle of the west edge.
set south_start 40.0
set south_first 60.0
set south_pitch 3.84
set side_pitch  3.78
set corner_gap  40.0

proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }

proc place_side {pins layer side start pitch} {
    set position $start
    foreach pin $pins {
        switch -- $side {
            south { set location [list [on_track $position 0.48] 0]; set size {0.30 1.00} }
            west  { set location [list 0 [on_track $position 0.42]];  set size {1.00 0.30} }
            east  { set location [list $::die_width [on_track $position 0.42]]; set size {1.00 0.30} }
            north { set location [list [on_track $position 0.48] $::die_height]; set size {0.30 1.00} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $pitch}]
    }
}

place_side [lrange $south_pins 0 0] Metal4 south $south_start $south_pitch
place_side [lrange $south_pins 1 end] Metal4 south $south_first $south_pitch

set core [$block getCoreArea]
set column_bottom [$die yMax]
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_master} continue
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
    set column_east   [expr {max($column_east, [[$inst getBBox] xMax])}]
}
set low  [expr {[$core yMin] / double($dbu)}]
set high [expr {$column_bottom / double($dbu) - 12.0}]
set below_store [expr {($low + $high) / 2 - [llength $west_pins] * $side_pitch / 2}]

if {$label_side eq "east"} {
    if {$range_below_store} {
        place_side $west_pins Metal3 west $below_store $side_pitch
    } else {
        set west_start [expr {$die_height / 2 - [llength $west_pins] * $side_pitch / 2}]
        place_side $west_pins Metal3 west $west_start $side_pitch
    }

    set east_start [expr {$die_height - $corner_gap - ([llength $label_pins] - 1) * $side_pitch}]
    place_side $label_pins Metal3 east $east_start $side_pitch
} else {
    place_side $west_pins Metal3 west $below_store $side_pitch

    set east_span [expr {($column_east / double($dbu) + 12.0 + [$core xMax] / double($dbu)) / 2}]
    set north_start [expr {$east_span - [llength $label_pins] * $south_pitch / 2}]
    place_side $label_pins Metal4 north $north_start $south_pitch
}

# Every port must have its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# Pin order for the chip top, by side
file mkdir $build/reports
set handle [open $build/reports/pin_order.txt w]
puts $handle [format "%-20s %-6s %10s %10s %s" pin side x_um y_um layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {$x < 1.0 ? "west" : $x > $die_width - 1.0 ? "east" : $y < 1.0 ? "south" : "north"}]
    lappend order [list $side [expr {$side in {south north} ? $x : $y}] [$bterm getName] $x $y \
                       [[lindex [$pin getBoxes] 0] getTechLayer]]
}
foreach entry [lsort -real -index 1 [lsort -index 0 $order]] {
    lassign $entry side position name x y layer
    lappend sorted($side) [format "%-20s %-6s %10.2f %10.2f %s" $name $side $x $y [$layer getName]]
}
foreach side {south west north east} {
    if {[info exists sorted($side)]} { puts $handle [join $sorted($side) \n] }
}
close $handle

save_stage 3_pins
