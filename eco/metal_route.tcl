# ============================================================================
# metal_route.tcl : routes named nets with every other wire held
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist}
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------
# The router moves wires of other nets to make way, whatever their wire
# type or dont_touch says, and reroutes a net whose wire leaves its layers.
# Every wire therefore becomes special wire, which the router keeps.
proc read_lines {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $lines ""]
}

set routed {}
foreach name [read_lines $::env(ROUTE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    dict set routed $name $net
}
set free {}
if {[info exists ::env(ROUTE_FREE)]} {
    foreach name [read_lines $::env(ROUTE_FREE)] { dict set free $name 1 }
}
set arrivals {}
foreach line [read_lines $::env(ROUTE_TAPS)] {
    lassign $line name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "route: no cell $inst_name for a new pin of $name" }
    dict lappend arrivals $name [$inst findITerm $pin]
}

# The routed layers with the cut layers between them, and the layers that
# may hold a tap, which are those above the lowest.
lassign [split $::env(ROUTE_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set low_layers {}
for {set layer [$tech findLayer $bottom]} {$layer ne "NULL"} {set layer [$layer getUpperLayer]} {
    lappend low_layers [$layer getName]
    if {[$layer getName] eq $top} break
}
set tap_layers [lmap name [lrange $low_layers 1 end] {
    expr {[[$tech findLayer $name] getType] eq "ROUTING" ? $name : [continue]}
}]

set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]

# The shapes of a net's wire, each {via VIA X Y BOXES} or {box LAYER X1 Y1
# X2 Y2 PATCH}, with via origins and each via's boxes by layer name.
proc wire_shapes {net} {
    global shape shapes
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set result {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            set parts [lmap part [$via getBoxes] {
                list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                    [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]
            }]
            lappend result [list via $via $x $y $parts]
        } else {
            lappend result [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                                [$shapes isPatch]]
        }
    }
    odb::dbWire_destroy $wire
    return $result
}

proc hold_shapes {net items} {
    if {![llength $items]} return
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
}

set start [clock milliseconds]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    if {[$net getWire] ne "NULL"} { incr held }
    hold_shapes $net [wire_shapes $net]
    $net setSpecial
}

# A named net that keeps wire and gains pins is split in two. Its old pins
# and wire go to a held twin net, and the net keeps only its new pins and a
# tap: two microns of a kept segment, cut out of the twin's wire, so that
# the router joins the new pins to the old wire without touching metal of
# another net. The tap goes, in this order of choice, at the open end that
# the trim left where the old wire reached a lost pin, so that the old path
# is used again; on the part of the old wire that holds the driver, whose
# diffusion keeps new wire clear of antenna faults; or on any segment. Each
# time the nearest to the new pins wins. A named net without new pins is
# only held, and one without old wire is routed whole. Freed neighbours keep
# their wire as it is, for the router to move if it must.
proc pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [$geometry getBox]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc item_boxes {item} {
    if {[lindex $item 0] eq "via"} { return [lindex $item 4] }
    lassign $item kind layer x1 y1 x2 y2
    list [list [$layer getName] $x1 $y1 $x2 $y2]
}

proc overlap {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc meets {boxes others} {
    foreach a $boxes {
        foreach b $others {
            if {[overlap $a $b]} { return 1 }
        }
    }
    return 0
}

proc find_root {parents index} {
    while {[dict get $parents $index] != $index} { set index [dict get $parents $index] }
    return $index
}

set tap_length 2000
set half [expr {$tap_length / 2}]
set taps 0
foreach {name net} $routed {
    if {[dict exists $free $name]} continue
    set items [wire_shapes $net]
    if {![llength $items]} continue
    if {![dict exists $arrivals $name]} {
        hold_shapes $net $items
        $net setSpecial
        continue
    }
    set new_pins [dict get $arrivals $name]
    set x 0
    set y 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $new_pins]}]
    set y [expr {$y / [llength $new_pins]}]

    # Parts of the old wire joined on the low layers, and the pins it reaches
    set boxes [lmap item $items {item_boxes $item}]
    set old_pins {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} continue
        set pins [pin_boxes $iterm]
        lappend old_pins {*}$pins
        if {[$iterm isOutputSignal]} { lappend drivers {*}$pins }
    }
    set parents {}
    for {set i 0} {$i < [llength $items]} {incr i} { dict set parents $i $i }
    for {set i 0} {$i < [llength $items]} {incr i} {
        set low_i [lmap box [lindex $boxes $i] {expr {[lindex $box 0] in $low_layers ? $box : [continue]}}]
        for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
            if {[meets $low_i [lindex $boxes $j]]} {
                dict set parents [find_root $parents $i] [find_root $parents $j]
            }
        }
    }
    set driven {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        if {[meets [lindex $boxes $i] $drivers]} { dict set driven [find_root $parents $i] 1 }
    }

    # A net that the base routes on Metal4 and Metal5 may keep only short
    # stubs on the low layers at its pins, so a shorter tap is tried there.
    set best {}
    foreach tap_length {2000 1000} {
        set half [expr {$tap_length / 2}]
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] kind layer x1 y1 x2 y2 patch
            if {$kind ne "box" || $patch || [$layer getName] ni $tap_layers} continue
            set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
            set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
            if {$length < $tap_length + 1000} continue
            set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]

            # An end is open where nothing else of the net meets it.
            set others [concat $old_pins {*}[lreplace $boxes $i $i]]
            set ends [expr {$horizontal
                ? [list $x1 [list [list [$layer getName] $x1 $y1 [expr {$x1 + $width}] $y2]] \
                        $x2 [list [list [$layer getName] [expr {$x2 - $width}] $y1 $x2 $y2]]]
                : [list $y1 [list [list [$layer getName] $x1 $y1 $x2 [expr {$y1 + $width}]]] \
                        $y2 [list [list [$layer getName] $x1 [expr {$y2 - $width}] $x2 $y2]]]}]
            set rank 2
            set target [expr {$horizontal ? $x : $y}]
            foreach {end square} $ends {
                if {![meets $square $others]} {
                    set rank 0
                    set target $end
                }
            }
            if {$rank && [dict exists $driven [find_root $parents $i]]} { set rank 1 }
            if {$horizontal} {
                set px [expr {min(max($target, $x1 + $half + 500), $x2 - $half - 500)}]
                set distance [expr {abs($px - $x) + abs(($y1 + $y2) / 2 - $y)}]
                set cut [list $layer [expr {$px - $half}] $y1 [expr {$px + $half}] $y2]
            } else {
                set py [expr {min(max($target, $y1 + $half + 500), $y2 - $half - 500)}]
                set distance [expr {abs(($x1 + $x2) / 2 - $x) + abs($py - $y)}]
                set cut [list $layer $x1 [expr {$py - $half}] $x2 [expr {$py + $half}]]
            }
            if {![llength $best] || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $rank $distance [lindex $items $i] $cut]
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        # A short net, such as a hold cell's at the port buffer it feeds,
        # keeps no segment to tap. Its wire, already taken off, is not held,
        # so the net is routed whole.
        puts "route: net $name keeps no segment long enough for a tap and is routed whole"
        continue
    }
    lassign $best rank distance segment cut
    puts "route: tap of $name on [[lindex $cut 0] getName] at [lrange $cut 1 end],\
          [lindex {{an open end} {the driver's part} {the nearest segment}} $rank]"
    lassign $cut layer cx1 cy1 cx2 cy2
    lassign $segment kind layer x1 y1 x2 y2
    set kept [lsearch -all -inline -not -exact $items $segment]
    if {$cx1 > $x1} { lappend kept [list box $layer $x1 $y1 $cx1 $y2 0] }
    if {$cx2 < $x2} { lappend kept [list box $layer $cx2 $y1 $x2 $y2 0] }
    if {$cy1 > $y1 && $cx1 == $x1} { lappend kept [list box $layer $x1 $y1 $x2 $cy1 0] }
    if {$cy2 < $y2 && $cx1 == $x1} { lappend kept [list box $layer $x1 $cy2 $x2 $y2 0] }

    set twin [odb::dbNet_create $block ${name}_held]
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            $iterm disconnect
            $iterm connect $twin
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $twin
    }
    hold_shapes $twin $kept
    $twin setSpecial

    set bterm [odb::dbBTerm_create $net metal_eco_tap_$taps]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $cx1 $cy1 $cx2 $cy2
    $bpin setPlacementStatus FIRM
    incr taps
}
puts [format "route: %d nets held as special wires in %.1f s, %d to route, %d of them from a tap" \
          $held [expr {([clock milliseconds] - $start) / 1000.0}] [dict size $routed] $taps]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $bottom-$top
set start [clock milliseconds]
global_route -critical_nets_percentage 0 -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -output_drc [file rootname $::env(ROUTE_OUT)]_drc.rpt
puts [format "route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Held wires are not written back: the DEF carries only the new wiring, and
# some held patches can't be written as special paths.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(ROUTE_OUT)
