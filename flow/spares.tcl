# ============================================================================
# spares.tcl : spare-cell clusters of ccl
# ============================================================================
# Clusters lie on a regular grid over the standard-cell area. A grid point
# that falls on a macro, a halo or a blocked gap moves to the nearest free
# place within half a pitch, or is dropped. Each cluster fills two rows and
# is fixed before the scan chains are stitched, so that its flop joins a
# chain and gets a clock leaf like any other.

set spare_pitch_x 220.0
set spare_pitch_y 190.0

# Lower and upper row of a cluster, each as {kind master ...}
set spare_rows {
    {flop sg13g2_sdfrbpq_1  mux2 sg13g2_mux2_1  xor2 sg13g2_xor2_1  nand4 sg13g2_nand4_1
     nor4 sg13g2_nor4_1  buf sg13g2_buf_1  diode sg13g2_antennanp  tiehi_0 sg13g2_tiehi}
    {nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1  nor2_0 sg13g2_nor2_1  nor2_1 sg13g2_nor2_1
     inv_0 sg13g2_inv_1  inv_1 sg13g2_inv_1  and2 sg13g2_and2_1  or2 sg13g2_or2_1
     a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1  tielo_0 sg13g2_tielo  tielo_1 sg13g2_tielo
     tielo_2 sg13g2_tielo  tielo_3 sg13g2_tielo}
}

# Tied inputs. The kit's fanout limit of 8 holds on tie outputs too, so a
# cluster has one tie-high and four tie-low cells, each shared by at most
# eight of its pins. The diode rests on a tie-low net until an ECO needs it.
set spare_ties {
    hi_0 {flop/RESET_B nand4/A nand4/B nand4/C nand4/D and2/A and2/B or2/A}
    lo_0 {flop/D nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B nor2_1/A}
    lo_1 {nor2_1/B inv_0/A inv_1/A nor4/A nor4/B nor4/C nor4/D or2/B}
    lo_2 {a21oi/A1 a21oi/A2 a21oi/B1 o21ai/A1 o21ai/A2 o21ai/B1 mux2/A0 mux2/A1}
    lo_3 {mux2/S xor2/A xor2/B buf/A diode/A}
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------
# Row segments by their y, each as {x_min x_max orient}.
proc spare_row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc box_inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}
}

# The orient of each of the two rows when a cluster of this width fits at
# (x, y) in whole rows, off every obstacle, and wholly in or out of the
# fence; empty otherwise.
proc spare_fit {x y width segments obstacles fence} {
    set height [expr {2 * $::spare_row_height}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach fence_box $fence {
        if {[boxes_overlap $box $fence_box] && ![box_inside $box $fence_box]} { return {} }
    }
    foreach obstacle $obstacles {
        if {[boxes_overlap $box $obstacle]} { return {} }
    }
    set orients {}
    foreach row_y [list $y [expr {$y + $::spare_row_height}]] {
        set orient ""
        if {[dict exists $segments $row_y]} {
            foreach segment [dict get $segments $row_y] {
                lassign $segment x0 x1 row_orient
                if {$x >= $x0 && $x + $width <= $x1} { set orient $row_orient }
            }
        }
        if {$orient eq ""} { return {} }
        lappend orients $orient
    }
    return $orients
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
proc connect_spare {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# Nearest free place to a point for a cluster's middle, as {distance x y
# orients}, or empty; reads the search state of place_spare_clusters.
proc spare_nearest_free {grid_x grid_y reach} {
    upvar 1 row_ys row_ys site_width site_width width width core core segments segments \
          obstacles obstacles fence fence
    set best {}
    foreach row_y $row_ys {
        set dy [expr {$row_y + $::spare_row_height - $grid_y}]
        if {abs($dy) > $reach} continue
        for {set step 0} {$step * 4 * $site_width <= $reach} {incr step} {
            foreach sign {1 -1} {
                set dx [expr {$sign * $step * 4 * $site_width}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} continue
                set x [expr {$grid_x + $dx - $width / 2}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
                set orients [spare_fit $x $row_y $width $segments $obstacles $fence]
                if {$orients ne {}} { set best [list $distance $x $row_y $orients] }
            }
        }
    }
    return $best
}

proc place_spare_clusters {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set site  [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set ::spare_row_height [$site getHeight]

    # cluster width, from the wider row
    set width 0
    foreach row $::spare_rows {
        set row_width 0
        foreach {kind master} $row { incr row_width [[$db findMaster $master] getWidth] }
        set width [expr {max($width, $row_width)}]
    }

    set segments [spare_row_segments]
    set row_ys [lsort -integer [dict keys $segments]]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fence [channel_fence_boxes]

    # One grid row runs along the middle of a label store channel. Where
    # the channels repeat, the row pitch divides their pitch, so that a row
    # runs along each of them.
    set core [$block getCoreArea]
    set pitch_x [um $::spare_pitch_x]
    set pitch_y [um $::spare_pitch_y]
    set channel_ys [lsort -integer [lmap box $fence {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
    if {[llength $channel_ys] > 1} {
        set channel_pitch [expr {[lindex $channel_ys 1] - [lindex $channel_ys 0]}]
        set pitch_y [expr {$channel_pitch / int(ceil(double($channel_pitch) / $pitch_y))}]
    }
    set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
    set channel_y [lindex $channel_ys 0]
    set first_y [expr {$channel_y - int(($channel_y - [$core yMin]) / $pitch_y) * $pitch_y}]
    set reach [expr {max($pitch_x, $pitch_y) / 2}]

    set cluster 0
    set dropped 0

    # Clusters by query beside the stream pins: north and south of the
    # range capture registers, so that the metal ECO's gates between
    # rng_data and capture_return sit by the pins, on the square south of
    # the label port registers, and on the 1024-word derivative beside the
    # label pins on the east edge.
    foreach {pins offsets} $::spare_pin_clusters {
        if {$pins eq "range"} {
            set pin_low  [lindex [port_centre rng_valid] 1]
            set pin_high [lindex [port_centre {rng_data[31]}] 1]
            set anchor_x [expr {[$core xMin] + $width / 2 + [um 4.0]}]
            set anchor_y [expr {($pin_low + $pin_high) / 2}]
        } elseif {$::label_side eq "east"} {
            set pin_low  [lindex [port_centre lbl_ready] 1]
            set pin_high [lindex [port_centre lbl_valid] 1]
            set anchor_x [expr {[$core xMax] - $width / 2 - [um 4.0]}]
            set anchor_y [expr {($pin_low + $pin_high) / 2}]
        } else {
            set pin_west [lindex [port_centre lbl_ready] 0]
            set pin_east [lindex [port_centre lbl_valid] 0]
            set anchor_x [expr {($pin_west + $pin_east) / 2}]
            set anchor_y [expr {[$core yMax] - [um 20.0]}]
        }
        foreach offset $offsets {
            set best [spare_nearest_free $anchor_x [expr {$anchor_y + [um $offset]}] [um 40.0]]
            if {$best eq {}} { error "spares: no room for a cluster beside the $pins pins" }
            lassign $best distance x y orients
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::spare_row_height}]]
            create_spare_cluster $cluster $x $y $orients [spare_in_fence $x $y $fence]
            puts "spares: cluster $cluster beside the $pins pins at ([format %.2f [expr {$x / 1000.0}]], [format %.2f [expr {$y / 1000.0}]])"
            incr cluster
        }
    }

    for {set grid_y $first_y} {$grid_y < [$core yMax]} {incr grid_y $pitch_y} {
        for {set column 0} {$column < $columns} {incr column} {
            set grid_x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
            set best [spare_nearest_free $grid_x $grid_y $reach]
            if {$best eq {}} {
                incr dropped
                continue
            }
            lassign $best distance x y orients
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::spare_row_height}]]
            create_spare_cluster $cluster $x $y $orients [spare_in_fence $x $y $fence]
            incr cluster
        }
    }
    global_connect
    puts "spares: $cluster clusters, [expr {[llength [concat {*}[dict values $::spare_pin_clusters]]]}] beside the stream pins and the rest on a [format %.0f $::spare_pitch_x] x [format %.1f [expr {$pitch_y / 1000.0}]] um grid, $dropped grid points without room"
}

proc spare_in_fence {x y fence} {
    foreach box $fence {
        if {[box_inside [list $x $y $x $y] $box]} { return 1 }
    }
    return 0
}

proc create_spare_cluster {cluster x y orients in_fence} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set prefix spare_${cluster}_
    set group [$block findGroup store_channel]

    # cells, row by row
    set cells {}
    foreach row $::spare_rows orient $orients row_y [list $y [expr {$y + $::spare_row_height}]] {
        set cell_x $x
        foreach {kind master_name} $row {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $prefix$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$in_fence} { $group addInst $inst }
            if {$kind ne "flop"} { lappend cells $inst }
            incr cell_x [$master getWidth]
        }
    }

    # ties, each with its own net
    foreach {tie pins} $::spare_ties {
        set net  [odb::dbNet_create $block $prefix$tie]
        set cell [$block findInst ${prefix}tie$tie]
        connect_spare $cell [expr {[string match hi* $tie] ? "L_HI" : "L_LO"}] $net
        foreach pin $pins {
            lassign [split $pin /] kind terminal
            connect_spare [$block findInst $prefix$kind] $terminal $net
        }
    }

    # the flop on the ungated clock and the scan enable
    set flop [$block findInst ${prefix}flop]
    connect_spare $flop CLK [$block findNet clk]
    connect_spare $flop SCE [$block findNet scan_en]

    # Repair and tie repair leave the gates and ties alone. The flop stays
    # free, since the clock tree builder stops at a dont_touch sink.
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    foreach {tie pins} $::spare_ties {
        [$block findNet $prefix$tie] setDoNotTouch 1
    }
}
