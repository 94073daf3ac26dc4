# ============================================================================
# metal_eco.tcl : all-ones range word as no return, on spare gates
# ============================================================================

set stage_input start
source flow/setup.tcl
source flow/checks.tcl
set block    [ord::get_db_block]
set reports  $build/reports
set base_def $::env(METAL_ECO_BASE_DEF)
file mkdir $reports $build/logs

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::ccl_scan_en_free 1
set sdc $::env(METAL_ECO_SDC)
with_output_to_variable messages { read_sdc $sdc }
puts -nonewline $messages
if {[regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages]} {
    error "constraints: warnings while reading $sdc"
}

proc limit_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}

# The worst slack of the paths that match, over every path group, or an
# empty string where none does.
proc worst_slack_of {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            dict set slacks $corner $delay [worst_slack_of -corner $corner -path_delay $delay]
        }
    }
    return $slacks
}

read_extracted start
set start_slacks [worst_slacks]
set start_misses [limit_misses]

# ----------------------------------------------------------------------------
# Range bits
# ----------------------------------------------------------------------------
# Each rng_data port has one input buffer, whose output net carries the bit
# into the range input unit. Names differ between layouts, so the nets are
# found from the ports. Where hold repair made the port's buffer a delay
# gate (the range capture registers stand by the pins from release 1.3), its
# output net carries the bit just the same.
proc is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

set bits {}
for {set i 0} {$i <= 16} {incr i} {
    set bterm [$block findBTerm "rng_data\[$i\]"]
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![is_diode [$iterm getInst]]} { lappend buffers [$iterm getInst] }
    }
    set master [[[lindex $buffers 0] getMaster] getName]
    if {[llength $buffers] != 1 || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        error "bits: rng_data\[$i\] has no single input buffer"
    }
    set net ""
    foreach iterm [[lindex $buffers 0] getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { error "bits: the buffer of rng_data\[$i\] drives no net" }
    lappend bits $net
}

# The loads of the return bit, which move to the new logic.
set return_net [lindex $bits 16]
set return_loads {}
foreach iterm [$return_net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend return_loads $iterm }
}
if {![llength $return_loads]} { error "bits: the return bit [$return_net getName] has no load" }
set load_x 0
set load_y 0
foreach iterm $return_loads {
    set box [[$iterm getInst] getBBox]
    incr load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr load_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set load_x [expr {$load_x / [llength $return_loads]}]
set load_y [expr {$load_y / [llength $return_loads]}]
puts "metal_eco: return bit [$return_net getName], [llength $return_loads] loads about\
      ([expr {$load_x / 1000.0}], [expr {$load_y / 1000.0}]) um"

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# A spare gate is free while its output is open and every input is on a tie
# net of its own cluster.
proc free_spare {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [$net getITermCount] > 1} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp "^spare_${cluster}_(hi|lo)_\\d+\$" [$net getName]]} { return 0 }
        }
    }
    return 1
}

# Gates that the router could not reach cleanly are listed, by name or by a
# glob pattern, with the reason in eco/metal_eco_avoid.txt and left out.
# A gate at which an earlier attempt on this base left a routing or
# antenna fault (scripts/metal_eco_faults.py, eco/metal_eco.mk) is left out
# too, and the report names it.
set avoid {}
set found_file $build/metal_eco_avoid_found.txt
foreach file [list eco/metal_eco_avoid.txt $found_file] {
    if {![file exists $file]} continue
    foreach line [split [read_file $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lappend avoid [lindex $line 0]
    }
}
set found_faults [expr {[file exists $found_file] ? [string trim [read_file $found_file]] : ""}]

set spares {}
foreach inst [$block getInsts] {
    set avoided 0
    foreach pattern $avoid {
        if {[string match $pattern [$inst getName]]} { set avoided 1 }
    }
    if {$avoided} continue
    if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return $cluster
}

proc has_spare {master cluster} {
    global spares
    if {![dict exists $spares $master]} { return 0 }
    foreach inst [dict get $spares $master] {
        if {[cluster_of $inst] == $cluster} { return 1 }
    }
    return 0
}

proc distance_to {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    expr {abs($x - $px) + abs($y - $py)}
}

# Wires that no edit may move: clock and special nets, and nets with wire
# above Metal3. Where such a wire runs over a spare gate on Metal1 or
# Metal2, its pins may be out of the router's reach.
set routing_layers {Metal1 Metal2 Metal3}
set bucket [um 10.0]
set fixed_wires {}
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set fixed [expr {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"}]
    set low {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getBottomLayer] getName]
            if {[[$via getTopLayer] getName] ni $routing_layers} { set fixed 1 }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $routing_layers} { set fixed 1 }
        }
        if {$layer in {Metal1 Metal2}} {
            lappend low [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {!$fixed} continue
    foreach box $low {
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
            for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
                dict lappend fixed_wires $i,$j [list [$net getName] {*}$box]
            }
        }
    }
}

proc walled {inst} {
    global fixed_wires bucket
    set box [$inst getBBox]
    set nets {}
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
        for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
            if {![dict exists $fixed_wires $i,$j]} continue
            foreach wire [dict get $fixed_wires $i,$j] {
                lassign $wire name x1 y1 x2 y2
                if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
                    dict set nets $name 1
                }
            }
        }
    }
    dict size $nets
}

# Takes the free gate of a master nearest to a point, within the given
# clusters if any are given. A gate under fixed wires is taken only when
# no other is left.
proc take_spare {master point {within {}}} {
    global spares
    set best {}
    foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
        set cluster [cluster_of $inst]
        if {[llength $within] && $cluster ni $within} continue
        set rank [list [expr {[walled $inst] > 0}] [distance_to $inst $point]]
        if {![llength $best] || [lindex $rank 0] < [lindex $best 0]
            || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best [concat $rank [list $inst]]
        }
    }
    if {![llength $best]} { error "spares: no free $master left" }
    set inst [lindex $best 2]
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
    return $inst
}

proc clear_spare {master cluster} {
    global spares
    if {![dict exists $spares $master]} { return 0 }
    foreach inst [dict get $spares $master] {
        if {[cluster_of $inst] == $cluster && ![walled $inst]} { return 1 }
    }
    return 0
}

# Each NAND4 is taken nearest to the input buffers of its four bits, so
# that its inputs join their nets where the drivers are. The NOR4 and the
# inverter share the cluster nearest to the NAND4s whose two gates are both
# clear of fixed wires, or failing that the nearest with both free, and the
# AND2 is taken nearest to the return bit's loads. The inverter then drives
# the one long wire. Wire added to a net on its driver's side raises no
# antenna ratio, while on the loads' side it can.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set loads [list $load_x $load_y]
set and_gate [take_spare sg13g2_and2_1 $loads]
set nand_gates {}
for {set k 0} {$k < 4} {incr k} {
    set drivers [lmap bit [lrange $bits [expr {4 * $k}] [expr {4 * $k + 3}]] {driver_of $bit}]
    lappend nand_gates [take_spare sg13g2_nand4_1 [centre_of $drivers]]
}

set middle [centre_of $nand_gates]
set best {}
foreach inst [expr {[dict exists $spares sg13g2_nor4_1] ? [dict get $spares sg13g2_nor4_1] : {}}] {
    set cluster [cluster_of $inst]
    if {![has_spare sg13g2_inv_1 $cluster]} continue
    set clear [expr {![walled $inst] && [clear_spare sg13g2_inv_1 $cluster]}]
    set rank [list [expr {!$clear}] [distance_to $inst $middle]]
    if {![llength $best] || [lindex $rank 0] < [lindex $best 0]
        || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
        set best [concat $rank [list $cluster]]
    }
}
if {![llength $best]} { error "spares: no cluster has a free NOR4 and inverter" }
set nor_gate [take_spare sg13g2_nor4_1 $middle [lindex $best 2]]
set inv_gate [take_spare sg13g2_inv_1 $middle [lindex $best 2]]
set used [concat $nand_gates [list $nor_gate $inv_gate $and_gate]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# n_k = NAND4(d[4k+3:4k]), ones = NOR4(n), ones_n = INV(ones) and the new
# return bit = AND2(d16, ones_n). Each pin that leaves a net is noted, since
# its wire must go, and each pin that joins one, since it must be routed.
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set changed {}
set lost {}
set arrived {}

# Spare gates and their ties are dont_touch, which bars every connection.
# The flag is lifted for the edit and put back after it.
proc reconnect {iterm net} {
    global changed lost arrived
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        dict lappend lost [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    dict set changed [$net getName] $net
    dict lappend arrived [$net getName] $iterm
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

set nand_nets {}
foreach gate $nand_gates k {0 1 2 3} {
    set net [new_net metal_eco_nand_$k]
    reconnect [output_of $gate] $net
    foreach pin {A B C D} bit [lrange $bits [expr {4 * $k}] [expr {4 * $k + 3}]] {
        reconnect [$gate findITerm $pin] $bit
    }
    lappend nand_nets $net
}
set ones [new_net metal_eco_ones]
reconnect [output_of $nor_gate] $ones
foreach pin {A B C D} net $nand_nets { reconnect [$nor_gate findITerm $pin] $net }
set ones_n [new_net metal_eco_ones_n]
reconnect [output_of $inv_gate] $ones_n
reconnect [$inv_gate findITerm A] $ones
set new_return [new_net metal_eco_return]
reconnect [output_of $and_gate] $new_return
reconnect [$and_gate findITerm A] $return_net
reconnect [$and_gate findITerm B] $ones_n
foreach iterm $return_loads { reconnect $iterm $new_return }

foreach bit $bits { dict set changed [$bit getName] $bit }

# ----------------------------------------------------------------------------
# Neighbours that may give way
# ----------------------------------------------------------------------------
# Around the used gates every other wire stays in place unless it is freed,
# and the pins are then often walled in. Nets that pass within two microns
# of a used gate, on Metal1 to Metal3 alone and with no clock or special
# rule, may be moved by the router on those layers too.
set margin [um 2.0]
set windows [lmap gate $used {
    set box [$gate getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set freed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]
        || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    set near 0
    set low 1
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $routing_layers} {
            set low 0
            break
        }
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} { set near 1 }
        }
    }
    if {$near && $low} { dict set freed [$net getName] $net }
}

# A tie net that loses a pin is freed too. Its kept wire can end closer to
# the lost pin than the spacing rule allows once that pin is on another
# net, and held wire there leaves a fault that no new wire can avoid.
foreach name [dict keys $lost] {
    if {![regexp {^spare_\d+_(hi|lo)_\d+$} $name]} continue
    set net [dict get $changed $name]
    set low 1
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $routing_layers} { set low 0 }
    }
    if {$low} { dict set freed $name $net }
}
set changed [dict merge $changed $freed]
if {[dict size $changed] > 100} { error "connections: [dict size $changed] nets changed, over 100" }
puts "metal_eco: [llength $used] spare gates, [dict size $changed] nets changed, [dict size $freed] of them\
      neighbours that may give way"

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# The pins of each changed net, kept and lost, go to the trim, which takes
# back the wire to a lost pin as far as the nearest junction. The rest of
# each changed net's wire stays, Metal4 and above unchanged.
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

set handle [open $build/metal_eco_pins.txt w]
foreach {name net} $changed {
    foreach iterm [$net getITerms] {
        set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
        foreach box [pin_boxes $iterm] { puts $handle "pin $name keep $box $pin" }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $handle "pin $name keep [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
                              [$box xMax] [$box yMax] PIN/[$bterm getName]"
            }
        }
    }
    if {[dict exists $lost $name]} {
        foreach iterm [dict get $lost $name] {
            set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
            foreach box [pin_boxes $iterm] { puts $handle "pin $name drop $box $pin" }
        }
    }
}
close $handle
set handle [open $build/metal_eco_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
set handle [open $build/metal_eco_free.txt w]
puts $handle [join [lsort [dict keys $freed]] "\n"]
close $handle
set handle [open $build/metal_eco_taps.txt w]
foreach {name iterms} $arrived {
    foreach iterm $iterms { puts $handle "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
}
close $handle

write_def $build/patched.def
set lef_args [list --lef $platform/lef/sg13g2_tech.lef]
exec python3 scripts/def_wires.py trim {*}$lef_args --def $build/patched.def \
    --pins $build/metal_eco_pins.txt --out $build/trimmed.def --joins $build/metal_eco_joins.txt >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Routing with every other wire held
# ----------------------------------------------------------------------------
# The new pins, and kept pins whose wire the trim took, are routed in a
# second session from the trimmed DEF, on Metal1 to Metal3. The new wiring
# is then spliced into the patched DEF beside what is kept of the old.
set handle [open $build/metal_eco_taps.txt a]
puts -nonewline $handle [read_file $build/metal_eco_joins.txt]
close $handle
set start [clock milliseconds]
set ::env(ROUTE_DEF)    $build/trimmed.def
set ::env(ROUTE_NETS)   $build/metal_eco_nets.txt
set ::env(ROUTE_TAPS)   $build/metal_eco_taps.txt
set ::env(ROUTE_FREE)   $build/metal_eco_free.txt
set ::env(ROUTE_OUT)    $build/routed.def
set ::env(ROUTE_LAYERS) Metal1-Metal3
exec [info nameofexecutable] -exit eco/metal_route.tcl > $build/logs/metal_route.log 2>@1
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

puts [format "metal_eco: new pins routed in %.1f s" $route_seconds]

exec python3 scripts/def_wires.py splice {*}$lef_args --def $build/patched.def --kept $build/trimmed.def \
    --routed $build/routed.def --nets $build/metal_eco_nets.txt --free $build/metal_eco_free.txt \
    --pins $build/metal_eco_pins.txt \
    --out $build/spliced.def >@ stdout 2>@ stderr
exec python3 scripts/def_wires.py shapes {*}$lef_args --def $build/spliced.def \
    --nets $build/metal_eco_nets.txt --out $build/metal_eco_shapes.txt >@ stdout 2>@ stderr

# The database takes on the spliced wiring, shape by shape.
set tech [ord::get_db_tech]
set encoder [odb::new_dbWireEncoder]
set net NULL
proc close_wire {} {
    global encoder net
    if {$net ne "NULL"} { $encoder end }
}
foreach line [split [read_file $build/metal_eco_shapes.txt] "\n"] {
    set words [split $line]
    switch -- [lindex $words 0] {
        net {
            close_wire
            set net [$block findNet [lindex $words 1]]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $encoder begin [odb::dbWire_create $net]
        }
        seg {
            lassign $words kind layer x1 y1 x2 y2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x1 $y1
            $encoder addPoint $x2 $y2
        }
        via {
            lassign $words kind name x y
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
                set layer [$via getBottomLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            if {[$tech findVia $name] ne "NULL"} { $encoder addTechVia $via } else { $encoder addVia $via }
        }
        rect {
            lassign $words kind layer x1 y1 x2 y2
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x1 $y1
            $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
        }
    }
}
close_wire

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Cells that differ from the base are reported here and judged by the
# comparison with the base DEF, as the frozen layout is at sign-off.
set altered {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} { lappend altered $name }
    dict unset start_places $name
}
set altered [concat $altered [dict keys $start_places]]

check_placement
set antennas [check_antennas -report_file $reports/metal_eco_antennas.txt]

# The router's own check of the merged wiring. The second session's
# markers are not used: its taps and held twins make markers that the
# merged wiring does not have.
drt::check_drc -output_file $reports/metal_eco_drc.rpt
set drc_faults 0
set drc_ours 0
if {[file exists $reports/metal_eco_drc.rpt]} {
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*} [read_file $reports/metal_eco_drc.rpt]] {
        incr drc_faults
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
            if {[dict exists $changed $name]} {
                incr drc_ours
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
read_extracted ccl
set end_slacks [worst_slacks]
set end_misses [limit_misses]
set new_pins [lmap gate $used { string cat [$gate getName] / [[[output_of $gate] getMTerm] getName] }]

set handle [open $reports/metal_eco_timing.txt w]
puts $handle "Parasitics: extract_parasitics with the platform's rules, written as SPEF and read"
puts $handle "for each corner by read_spef, as the flow's finishing stage does."
puts $handle ""
puts $handle [format "%-26s %-6s %10s %10s" through corner setup hold]
foreach pin [concat $new_pins [list ALL]] {
    set points [expr {$pin eq "ALL" ? [get_pins $new_pins] : [get_pins $pin]}]
    foreach corner {slow fast} {
        set slacks {}
        foreach delay {max min} {
            set slack [worst_slack_of -through $points -corner $corner -path_delay $delay]
            lappend slacks [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
        }
        puts $handle [format "%-26s %-6s %10s %10s" [expr {$pin eq "ALL" ? "any new gate" : $pin}] $corner {*}$slacks]
    }
}
puts $handle ""
puts $handle [format "%-26s %-6s %10s %10s" "whole design" corner setup hold]
foreach corner {slow fast} {
    puts $handle [format "%-26s %-6s %10.3f %10.3f" before $corner \
                      [dict get $start_slacks $corner max] [dict get $start_slacks $corner min]]
    puts $handle [format "%-26s %-6s %10.3f %10.3f" after $corner \
                      [dict get $end_slacks $corner max] [dict get $end_slacks $corner min]]
}
puts $handle [format "%-26s %10d %10d" "slew, load, fanout misses" $start_misses $end_misses]
close $handle
foreach corner {slow fast} {
    report_checks -through [get_pins $new_pins] -corner $corner -path_delay max -format full_clock_expanded \
        > $reports/metal_eco_setup_$corner.txt
    report_checks -through [get_pins $new_pins] -corner $corner -path_delay min -format full_clock_expanded \
        > $reports/metal_eco_hold_$corner.txt
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The comparison's verdict is reported here and judged by the own check of
# the make rules, so that a faulty layout is still written for inspection.
catch {
    exec python3 scripts/check_metal_eco.py --lef $platform/lef/sg13g2_tech.lef --base $base_def \
        --eco $build/ccl.def --changed $build/metal_eco_nets.txt --spliced $build/spliced.def
} compare

set handle [open $reports/metal_eco.txt w]
puts $handle "Spare gates"
puts $handle [format "%-22s %-16s %-20s %s" gate master output inputs]
foreach gate $used {
    set inputs [lmap iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
    }]
    puts $handle [format "%-22s %-16s %-20s %s" [$gate getName] [[$gate getMaster] getName] \
                      [[[output_of $gate] getNet] getName] [join $inputs]]
}
puts $handle ""
if {$found_faults ne ""} {
    puts $handle "Left out after faults of earlier attempts on this base:"
    puts $handle $found_faults
    puts $handle ""
}
puts $handle "Loads moved from [$return_net getName] to metal_eco_return: [join [lmap iterm $return_loads {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]"
puts $handle "Cells added, removed, moved or resized: [llength $altered] [lrange $altered 0 9]"
puts $handle ""
puts $handle "Nets changed ([dict size $changed], [dict size $freed] of them neighbours that may give way):"
puts $handle [join [lsort [dict keys $changed]]]
puts $handle ""
puts $handle [format "Routing of the new pins: %.1f s" $route_seconds]
puts $handle "Router check of the merged wiring: $drc_faults violations, $drc_ours of them on changed nets"
puts $handle "check_antennas: $antennas violations"
puts $handle ""
puts $handle [read_file $reports/metal_eco_timing.txt]
puts $handle "Comparison with the base DEF"
puts $handle $compare
close $handle
puts [read_file $reports/metal_eco.txt]

# The layout is written in any case, but the stage fails on faults of its
# own wiring and timing.
set faults {}
if {$drc_faults} { lappend faults "$drc_faults routing violations in the merged wiring" }
if {$antennas} { lappend faults "$antennas antenna violations" }
if {$end_misses > $start_misses} { lappend faults "$end_misses slew, load or fanout misses, $start_misses before" }
foreach corner {slow fast} {
    foreach delay {max min} {
        set before [dict get $start_slacks $corner $delay]
        set after  [dict get $end_slacks $corner $delay]
        if {$after < 0.0 && $after < $before - 0.01} {
            lappend faults [format "%s %s slack %.3f ns, %.3f ns before" $corner $delay $after $before]
        }
    }
}
if {[llength $faults]} {
    error "metal_eco: [join $faults {; }]"
}
