# ============================================================================
# macros.tcl : SRAM placement, halos and channels of ccl
# ============================================================================

set stage_input 1_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The edge that holds a master's signal pins, from the pins themselves.
proc pin_edge {master} {
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            dict incr edges bottom
        } elseif {[$box yMax] == [$master getHeight]} {
            dict incr edges top
        } elseif {[$box xMin] == 0} {
            dict incr edges left
        } else {
            dict incr edges right
        }
    }
    if {[dict size $edges] != 1} {
        error "[$master getName] has signal pins on several edges: $edges"
    }
    lindex [dict keys $edges] 0
}

# The orientation that turns a master's pin edge to face north or south.
proc orientation_facing {master direction} {
    set edge [pin_edge $master]
    switch -- $edge,$direction {
        bottom,south - top,north { return R0 }
        bottom,north - top,south { return MX }
        default { error "[$master getName]: pins on the $edge edge can't face $direction" }
    }
}

proc place_at {inst x y direction} {
    set orient [orientation_facing [$inst getMaster] $direction]
    $inst setOrient $orient
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) $orient, pins face $direction"
}

set store_macros [macros_of $store_master]
set table_macros [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set line_macros  [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $store_macros] != $store_banks || [llength $table_macros] != 1 || [llength $line_macros] != 2} {
    error "expected $store_banks label store, one table and two line buffer macros"
}

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# The halo keeps cells off the macro edge, where the macro grid and the ends
# of the Metal1 rails lie. The wires that leave the label store's channel
# run down between the columns and along the west edge, so the columns
# stand 120 um apart and 80 um off the west edge (at 80 and 40 um global
# routing overflowed on 30 gcell edges, at 60 and 0 um on 1970). The gap
# between a middle and a bottom macro faces no pins and holds only halos.
set macro_halo  [um 12.0]
set column_gap  [um 120.0]
set west_gap    [um 80.0]
set stack_gap   [expr {2 * $macro_halo}]
set line_gap    [um 40.0]
set table_gap   [um 80.0]

set store_width  [[[lindex $store_macros 0] getMaster] getWidth]
set store_height [[[lindex $store_macros 0] getMaster] getHeight]

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Constant macro pins share ties along their edge, so that the channels
# hold them and no tie net leaves its macro's edge.
source flow/ties.tcl
share_macro_ties [um 60.0]

# ----------------------------------------------------------------------------
# Shared channel width
# ----------------------------------------------------------------------------
# The upper and middle macros of each column face one channel. It holds the
# capture flops of their outputs, their ties and about one hold delay cell
# for each input, at half density and never under 40 um.
proc input_pins {macros} {
    set count 0
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {!$tied} { incr count }
        }
    }
    return $count
}

source flow/channel.tcl

# The base shares a channel between the upper and middle macros of each
# column, the square between the two macros of each pair, the 1024-word
# derivative between the two macros of its pair.
if {$store_plan eq "columns"} {
    set channel_pairs {{0 1} {3 4}}
} elseif {$store_plan eq "north_pair"} {
    set channel_pairs {{0 1}}
} else {
    set channel_pairs {{0 1} {2 3} {4 5}}
}
set channel_macros {}
foreach pair $channel_pairs {
    foreach bank $pair { lappend channel_macros [lindex $store_macros $bank] }
}
set channel_members [channel_cells $channel_macros]
set channel_area 0.0
foreach inst $channel_members {
    set master [$inst getMaster]
    set channel_area [expr {$channel_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# A delay cell takes 14.5 um2.
set delay_cells [input_pins $channel_macros]
set channel_area [expr {$channel_area + 14.5 * $delay_cells}]
set channel_length [expr {([llength $channel_pairs] * $store_width) / double($dbu)}]
set channel_um [expr {max(40.0, $channel_area / 0.5 / $channel_length)}]
set row_height [um 3.78]
set channel_height [expr {int(ceil([um $channel_um] / double($row_height))) * $row_height + 2 * $macro_halo}]
puts "channel: [llength $channel_members] cells and $delay_cells delay cells, [format %.0f $channel_area] um2, [format %.1f $channel_um] um of cells, [expr {$channel_height / double($dbu)}] um with halos"

# ----------------------------------------------------------------------------
# Label store
# ----------------------------------------------------------------------------
# Base: two columns of three along the north edge. Upper macros face down
# and middle ones up, into the shared channel. Bottom macros face down,
# toward the labeler.
# Square: one column of three pairs on the west edge. The upper macro of a
# pair faces down and the lower one up, into the pair's channel, which
# opens east to the logic.
# 1024-word derivative: a pair in the north-west corner as a base column
# without its bottom macro, and the third bank on the north edge east of
# it, facing down toward the labeler.
set channel_boxes {}
if {$store_plan eq "columns"} {
    set upper_y  [expr {$core_top - $store_height}]
    set middle_y [expr {$upper_y - $channel_height - $store_height}]
    set bottom_y [expr {$middle_y - $stack_gap - $store_height}]
    foreach column {0 1} {
        set x [expr {$core_left + $west_gap + $column * ($store_width + $column_gap)}]
        lassign [lrange $store_macros [expr {3 * $column}] [expr {3 * $column + 2}]] upper middle bottom
        place_at $upper  $x $upper_y  south
        place_at $middle $x $middle_y north
        place_at $bottom $x $bottom_y south
    }
    set store_left  [expr {$core_left + $west_gap}]
    set store_right [expr {$store_left + 2 * $store_width + $column_gap}]
    lappend channel_boxes [list $store_left [expr {$middle_y + $store_height + $macro_halo}] \
                               $store_right [expr {$upper_y - $macro_halo}]]
} elseif {$store_plan eq "north_pair"} {
    set store_left [expr {$core_left + $west_gap}]
    set upper_y    [expr {$core_top - $store_height}]
    set bottom_y   [expr {$upper_y - $channel_height - $store_height}]
    lassign $store_macros upper lower single
    place_at $upper $store_left $upper_y  south
    place_at $lower $store_left $bottom_y north
    set single_x [expr {$store_left + $store_width + $column_gap}]
    place_at $single $single_x $upper_y south
    set store_right [expr {$single_x + $store_width}]
    lappend channel_boxes [list $store_left [expr {$bottom_y + $store_height + $macro_halo}] \
                               [expr {$store_left + $store_width}] [expr {$upper_y - $macro_halo}]]
} else {
    set store_left  $core_left
    set store_right [expr {$store_left + $store_width}]
    set upper_y [expr {$core_top - $store_height}]
    foreach pair $channel_pairs {
        lassign $pair upper lower
        set lower_y [expr {$upper_y - $channel_height - $store_height}]
        place_at [lindex $store_macros $upper] $store_left $upper_y south
        place_at [lindex $store_macros $lower] $store_left $lower_y north
        lappend channel_boxes [list $store_left [expr {$lower_y + $store_height + $macro_halo}] \
                                   $store_right [expr {$upper_y - $macro_halo}]]
        set bottom_y $lower_y
        set upper_y [expr {$lower_y - $stack_gap - $store_height}]
    }
}

# ----------------------------------------------------------------------------
# Equivalence table: south-east corner, pins up
# ----------------------------------------------------------------------------
set table [lindex $table_macros 0]
set table_master [$table getMaster]
set table_x [expr {$core_right - [$table_master getWidth]}]
place_at $table $table_x $core_bottom north

# ----------------------------------------------------------------------------
# Line buffers
# ----------------------------------------------------------------------------
# Base: both on the south edge west of the table, pins up, the range line
# west toward the edge unit and the label line east toward the labeler.
# Square: the range line on the south edge west of the table, the label
# line on the east edge above the table, facing it across the labeler.
set range_lines [lsearch -all -inline -glob -nocase [lmap inst $line_macros {$inst getName}] *range*]
if {[llength $range_lines] != 1} {
    error "expected one line buffer on the range path, found [llength $range_lines]"
}
set line_macros [lsort -command {apply {{a b} {
    expr {[string match -nocase *range* [$b getName]] - [string match -nocase *range* [$a getName]]}
}}} $line_macros]
set line_width [[[lindex $line_macros 0] getMaster] getWidth]
if {$store_plan ne "west_column"} {
    set x [expr {$table_x - $table_gap - 2 * $line_width - $line_gap}]
    foreach line $line_macros {
        place_at $line $x $core_bottom north
        set x [expr {$x + $line_width + $line_gap}]
    }
} else {
    lassign $line_macros range_line label_line
    place_at $range_line [expr {$table_x - $table_gap - $line_width}] $core_bottom north
    set label_y [expr {$core_bottom + [$table_master getHeight] + 2 * $macro_halo + [um $labeler_depth]}]
    place_at $label_line [expr {$core_right - $line_width}] $label_y south
}

# ----------------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------------
# Rows end a halo short of each macro, and so do the rails of the grid.
cut_rows -halo_width_x [expr {$macro_halo / double($dbu)}] -halo_width_y [expr {$macro_halo / double($dbu)}]

foreach inst [concat $store_macros $table_macros $line_macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max($core_left,   [$box xMin] - $macro_halo)}] [expr {max($core_bottom, [$box yMin] - $macro_halo)}] \
        [expr {min($core_right,  [$box xMax] + $macro_halo)}] [expr {min($core_top,    [$box yMax] + $macro_halo)}]
}

# The gaps beside the base's columns and the derivative's pair carry the
# wires that leave the channel, and take no cells.
if {$store_plan in {columns north_pair}} {
    odb::dbBlockage_create $block [expr {$store_left + $store_width}] [expr {$bottom_y - $macro_halo}] \
        [expr {$store_left + $store_width + $column_gap}] $core_top
    odb::dbBlockage_create $block $core_left [expr {$bottom_y - $macro_halo}] $store_left $core_top
}

# A cell in the narrow gap between the line buffers lay 153 um from the
# nearest spare cluster on the 1024-word derivative, so a layout can keep
# the gap free of cells.
if {$line_gap_blocked} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $line_macros] west_line east_line
    odb::dbBlockage_create $block [[$west_line getBBox] xMax] $core_bottom \
        [[$east_line getBBox] xMin] [expr {[[$west_line getBBox] yMax] + $macro_halo}]
}

# The shared channels are a fence that only their own cells enter. Repair,
# hold and clock buffers join its group before each later legalization.
set region [odb::dbRegion_create $block store_channel]
$region setRegionType EXCLUSIVE
foreach box $channel_boxes {
    odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region store_channel]
foreach inst $channel_members {
    $group addInst $inst
}

# ----------------------------------------------------------------------------
# Pin columns
# ----------------------------------------------------------------------------
# The SRAM abstracts end each Metal2 signal pin 0.26 um inside the macro and
# resume its column as an obstruction at 0.52 um, while the macros' GDS
# carries the metal through. A router's access patch in that gap came
# 0.045 um from the next pin's column at sign-off (M2.b) on the square,
# whose last store pins are reached from the side. Where the layout asks
# for it, the gap of each pin column is blocked on Metal2.
if {$pin_column_guards} {
    set guards 0
    foreach inst [concat $store_macros $table_macros $line_macros] {
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "Metal2" || [$box yMin] != 0} continue
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [um 0.26]}]
                    $transform apply $rect
                    odb::dbObstruction_create $block [$box getTechLayer] \
                        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                    incr guards
                }
            }
        }
    }
    puts "macros: $guards Metal2 pin column gaps blocked"
}

save_stage 2_macros
