# ============================================================================
# trunk.tcl : clock trunk and region roots of clk
# ============================================================================

# The label store's banks, whose capture gates stand in the channels and
# at the lower macros' pin edges, form a region a column. The rest of the
# label store lies beside the edge unit and shares its region. Where the
# layout has a label region, the label port registers form it.
proc unit_region {name} {
    if {[regexp {^u_label_store\.g_bank\\?\[([0-9]+)} $name -> bank]} {
        dict for {region banks} $::store_regions {
            if {$bank in $banks} { return $region }
        }
        return ""
    }
    if {$::label_region ne "" && [regexp {^u_pass_two\.(lbl_|frame_sent)} $name]} {
        return $::label_region
    }
    switch -glob -- $name {
        u_range_input* - u_range_line* { return range }
        u_edge_unit* - u_label_store*   { return edge }
        u_label_core*                   { return core }
        u_pass_two*                     { return pass }
        u_bus* - u_frame_control*       { return bus }
        u_reset_sync*                   { return reset }
    }
    return ""
}

proc trunk_point {x y} {
    list [expr {double($x)}] [expr {double($y)}]
}

proc trunk_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A buffer centred on (x, y) in database units, from input net to output net
proc trunk_buffer {name master_name point input output} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign $point x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Repeaters every spacing at most on the straight line from one point to
# another; the last one stands at the far point. Returns the nets after
# each repeater, as {net point ...}.
proc trunk_line {input start end name} {
    set length [trunk_distance $start $end]
    set count [expr {max(1, int(ceil($length / [um $::trunk_spacing])))}]
    set net $input
    set taps {}
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / $count}]
        set point [list [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $fraction}] \
                       [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $fraction}]]
        set output [trunk_net clknet_trunk_${name}_$step]
        trunk_buffer clkbuf_trunk_${name}_$step sg13g2_buf_16 $point $net $output
        set net $output
        lappend taps $net $point
    }
    return $taps
}

proc move_iterm {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Sinks of clk by region: registers and clock gate inputs by their unit,
# macro clock buffers by their macro. The spare flops, spread over the
# whole core, form a region of their own.
proc clock_region_sinks {} {
    set block [ord::get_db_block]
    set sinks [dict create]
    set spares {}
    foreach iterm [[$block findNet clk] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match clkbuf_macro* $name]} {
            set load [lindex [net_sinks [[$inst getFirstOutput] getNet]] 0]
            set name [[$load getInst] getName]
        }
        set region [expr {[string match spare_* $name] ? "spare" : [unit_region $name]}]
        if {$region eq ""} { error "trunk: no region for the clock sink $name" }
        dict lappend sinks $region $iterm
    }
    return $sinks
}

proc clock_region_centres {sinks} {
    set centres [dict create]
    dict for {region iterms} $sinks {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centres $region [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    }
    return $centres
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Each region gets a root at the centre of its sinks. The trunk's spine
# runs from a root buffer at the clk pin to a hub at the centre of the
# eastern region roots, and each of them branches off at the spine
# repeater nearest to it. The range input and the
# reset synchronizer lie near the pin, and the spare flops' subtree spans
# the core, so these three branch off at the root.
proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set sinks [clock_region_sinks]
    set centres [clock_region_centres $sinks]
    foreach region $::clock_regions {
        if {![dict exists $sinks $region]} { error "trunk: region $region has no sinks" }
    }

    # A store column's centre lies on its macros, so its root stands beside
    # it: in the first row below the column's lower macro where the column
    # hangs from the north edge between logic, and off its east edge, where
    # the channels open, when the column fills the west edge.
    dict for {region banks} $::store_regions {
        set low ""
        set east ""
        foreach bank $banks {
            set macro [$block findInst "u_label_store.g_bank\\\[$bank\\\].u_memory.u_macro"]
            if {$macro eq "NULL"} { error "trunk: no macro for bank $bank" }
            set bottom [[$macro getBBox] yMin]
            if {$low eq "" || $bottom < $low} { set low $bottom }
            set right [[$macro getBBox] xMax]
            if {$east eq "" || $right > $east} { set east $right }
        }
        lassign [dict get $centres $region] x y
        if {$::store_plan in {columns north_pair}} {
            dict set centres $region [list $x [expr {$low - [um 12.0] - [um 3.78] / 2}]]
        } else {
            dict set centres $region [list [expr {$east + [um 12.0] + [um 10.0]}] $y]
        }
    }

    set roots [dict create]
    foreach region $::clock_regions {
        set input  [trunk_net clknet_root_$region]
        set output [trunk_net clknet_region_$region]
        set root [trunk_buffer clkbuf_region_$region sg13g2_buf_16 [dict get $centres $region] $input $output]
        set gates {}
        set others {}
        foreach iterm [dict get $sinks $region] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                lappend gates $iterm
            } else {
                lappend others $iterm
            }
        }
        if {[llength $gates] && [llength $others]} {
            # ungated sinks beside gated ones get a root of their own
            set centre [dict get [clock_region_centres [dict create flops $others]] flops]
            set flops_net [trunk_net clknet_flops_$region]
            trunk_buffer clkbuf_flops_$region sg13g2_buf_16 $centre $output $flops_net
            foreach iterm $others { move_iterm $iterm $flops_net }
            foreach iterm $gates { move_iterm $iterm $output }
        } else {
            foreach iterm [dict get $sinks $region] { move_iterm $iterm $output }
        }
        if {[llength [net_sinks $output]] <= 8} {
            feed_far_gates $region $root $output
        }
        dict set roots $region $input
        puts [format "trunk: region %-6s %4d sinks, root at (%.0f, %.0f)" $region \
                  [llength [dict get $sinks $region]] {*}[lmap value [dict get $centres $region] {expr {$value / 1000.0}}]]
    }

    # root at the pin
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin [trunk_point [expr {max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [um 5.0])}] \
                 [expr {max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [um 5.0])}]]
    set clock_net [$block findNet clk]
    set root_net [trunk_net clknet_trunk_root]
    trunk_buffer clkbuf_trunk_root sg13g2_buf_16 $pin $clock_net $root_net

    # hub, where a layout asks for it weighted by the registers below each
    # region root
    set east $::spine_regions
    set sum_x 0.0
    set sum_y 0.0
    if {$::hub_by_registers} {
        set total 0
        foreach region $east {
            set count 0
            foreach iterm [dict get $sinks $region] {
                set inst [$iterm getInst]
                if {[is_clock_gate $inst]} {
                    incr count [llength [branch_registers [[$inst findITerm GCLK] getNet]]]
                } else {
                    incr count
                }
            }
            lassign [dict get $centres $region] x y
            set sum_x [expr {$sum_x + $count * $x}]
            set sum_y [expr {$sum_y + $count * $y}]
            incr total $count
        }
        set hub [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    } else {
        foreach region $east {
            lassign [dict get $centres $region] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set hub [list [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]]
    }
    set spine [trunk_line $root_net $pin $hub spine]
    puts [format "trunk: hub at (%.0f, %.0f)" [expr {[lindex $hub 0] / 1000.0}] [expr {[lindex $hub 1] / 1000.0}]]

    # branches, each from the spine repeater nearest its region root
    foreach region $east {
        set centre [dict get $centres $region]
        set best ""
        foreach {net point} $spine {
            set distance [trunk_distance $point $centre]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap $net
                set tap_point $point
            }
        }
        set taps [trunk_line $tap $tap_point $centre $region]
        connect_region_root $region [lindex $taps end-1] $roots
        puts [format "trunk: region %s from %s, %.0f um" $region [$tap getName] [expr {$best / 1000.0}]]
    }
    foreach region {range reset spare} {
        set centre [dict get $centres $region]
        if {[trunk_distance $pin $centre] < [um $::trunk_spacing]} {
            connect_region_root $region $root_net $roots
        } else {
            connect_region_root $region [lindex [trunk_line $root_net $pin $centre $region] end-1] $roots
        }
    }
    split_ungated hclk [$block findNet hclk]
    fan_out_bank_clock
    global_connect
}

# The label store banks' own gate stands between the columns' region
# roots and drives the six macro clock buffers through one line a column,
# a buffer beside the gate and one halfway to the middle of the column's
# three macro buffers, which splits the wire between them. A built
# subtree zigzagged over both columns in four levels, and the gate alone
# could not drive the columns' wire, which left the banks no lead over
# their capture registers.
set bank_gate u_label_store.u_memory_gate.u_gate
proc fan_out_bank_clock {} {
    set block [ord::get_db_block]
    set gate [$block findInst $::bank_gate]
    set output [[$gate findITerm GCLK] getNet]
    set loads [net_sinks $output]
    set lines [expr {[llength $::bank_lines] ? $::bank_lines : $::store_regions}]
    set columns [dict create]
    dict for {line banks} $lines {
        dict set columns [string map {store_ ""} $line] {}
    }
    foreach iterm $loads {
        set macro [lindex [net_sinks [[[$iterm getInst] getFirstOutput] getNet]] 0]
        regexp {g_bank\\?\[([0-9]+)} [[$macro getInst] getName] -> bank
        dict for {line banks} $lines {
            if {$bank in $banks} { dict lappend columns [string map {store_ ""} $line] $iterm }
        }
    }

    # Base: each column's line ends at the middle of its top. Square: each
    # pair's line ends off the column's east edge, level with the middle of
    # its macro buffers.
    set centres [dict create]
    foreach column [dict keys $columns] {
        set points [lmap iterm [dict get $columns $column] {lrange [$iterm getAvgXY] 1 2}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        if {$::store_plan in {columns north_pair}} {
            dict set centres $column [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [lindex $ys end]]
        } else {
            set east 0
            foreach iterm [dict get $columns $column] {
                set macro [[lindex [net_sinks [[[$iterm getInst] getFirstOutput] getNet]] 0] getInst]
                set east [expr {max($east, [[$macro getBBox] xMax])}]
            }
            dict set centres $column [list [expr {$east + [um 22.0]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    set root_xs {}
    set root_ys {}
    dict for {region banks} $::store_regions {
        lassign [[[$block findInst clkbuf_region_$region] findITerm A] getAvgXY] found root_x root_y
        lappend root_xs $root_x
        lappend root_ys $root_y
    }
    set gate_x [expr {[tcl::mathop::+ {*}$root_xs] / [llength $root_xs]}]
    set gate_y [tcl::mathfunc::min {*}$root_ys]
    foreach column [dict keys $columns] {
        set lead [trunk_net clknet_bank_lead_$column]
        trunk_buffer clkbuf_bank_lead_$column sg13g2_buf_8 [list $gate_x $gate_y] $output $lead
        lassign [dict get $centres $column] centre_x centre_y
        set net [trunk_net clknet_bank_$column]
        trunk_buffer clkbuf_bank_$column sg13g2_buf_16 \
            [list [expr {($gate_x + $centre_x) / 2}] [expr {($gate_y + $centre_y) / 2}]] $lead $net
        foreach iterm [dict get $columns $column] { move_iterm $iterm $net }
    }
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch $kept
}

# A region root that drives its gates itself feeds the gates more than the
# reach away through buffers beside them, one for the gates within a group
# span of each other (the two capture gates of a channel), so that the gates see short wires and the buffers
# beside far gates, added after the balancing, find none.
set feed_reach 150.0
set feed_group 500.0
proc feed_far_gates {region root net} {
    lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
    set groups {}
    foreach iterm [net_sinks $net] {
        if {![is_clock_gate [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $root_x) + abs($y - $root_y) <= [um $::feed_reach]} continue
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= [um $::feed_group]} {
                lset groups $index [concat [lindex $groups $index] [list [list $x $y $iterm]]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend groups [list [list $x $y $iterm]] }
    }
    set count 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set feed_net [trunk_net clknet_feed_${region}_$count]
        trunk_buffer clkbuf_feed_${region}_$count sg13g2_buf_16 [list $x $y] $net $feed_net
        foreach member $group { move_iterm [lindex $member 2] $feed_net }
        incr count
    }
}

# Ungated registers of a net with clock gates get a root of their own.
proc split_ungated {name net} {
    set gates {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_clock_gate [$iterm getInst]]} { lappend gates $iterm } else { lappend others $iterm }
    }
    if {![llength $gates] || ![llength $others]} return
    set centre [dict get [clock_region_centres [dict create flops $others]] flops]
    set flops_net [trunk_net clknet_flops_$name]
    trunk_buffer clkbuf_flops_$name sg13g2_buf_16 $centre $net $flops_net
    foreach iterm $others { move_iterm $iterm $flops_net }
}

# The region root's input joins the trunk net at the end of its branch.
proc connect_region_root {region net roots} {
    set block [ord::get_db_block]
    set input [[$block findInst clkbuf_region_$region] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    odb::dbNet_destroy $old
}

# Buffers that the gated-branch balancing never moves a gate above: the
# trunk's, the region roots and the buffers beside far gates
proc is_trunk_buffer {inst} {
    regexp {^clkbuf_(trunk|pad|region|feed)_} [$inst getName]
}

# Nets below the region roots and the gates that the tree builder works on.
# A region root with eight sinks or fewer drives them itself, since a
# built subtree there only adds levels above the gates.
proc region_clock_nets {} {
    set names {}
    foreach region $::clock_regions {
        set net [[ord::get_db_block] findNet clknet_region_$region]
        if {[llength [net_sinks $net]] > 8} { lappend names clknet_region_$region }
        if {[[ord::get_db_block] findNet clknet_flops_$region] ne "NULL"} { lappend names clknet_flops_$region }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst] && [$inst getName] ne $::bank_gate} {
            lappend names [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    lappend names hclk
    if {[[ord::get_db_block] findNet clknet_flops_hclk] ne "NULL"} { lappend names clknet_flops_hclk }
    return $names
}

# ----------------------------------------------------------------------------
# Region pads
# ----------------------------------------------------------------------------
# Region of a register clock pin, from the region root above it
proc pin_region {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    if {$inst eq "NULL"} { return "" }
    foreach net [clock_path_nets [$inst findITerm [lindex [split $pin_name /] end]]] {
        set driver [clock_driver $net]
        if {$driver ne "" && [string match clkbuf_region_* [$driver getName]]} {
            return [string range [$driver getName] [string length clkbuf_region_] end]
        }
    }
    return ""
}

# Mean register arrival by region at one corner, as {region {mean count}},
# counted as the port budgets count it, midway between early and late
proc region_arrivals {corner} {
    set times [dict create]
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set region [pin_region [get_full_name $pin]]
        if {$region eq ""} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            dict lappend times $region [expr {($early + $late) / 2}]
        }
    }
    set means [dict create]
    dict for {region values} $times {
        dict set means $region [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $means
}

proc report_region_arrivals {file} {
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %9s %12s %9s" region corner root_ns registers_ns count]
    foreach corner {slow typ fast} {
        set means [region_arrivals $corner]
        foreach region $::clock_regions {
            set root "clkbuf_region_$region/A"
            with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $root] }
            set root_time -1
            if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
                set root_time [expr {($early + $late) / 2}]
            }
            if {![dict exists $means $region]} {
                puts $handle [format "%-8s %-6s %9.3f %12s %9d" $region $corner $root_time -- 0]
                continue
            }
            lassign [dict get $means $region] mean count
            puts $handle [format "%-8s %-6s %9.3f %12.3f %9d" $region $corner $root_time $mean $count]
        }
    }
    close $handle
}

# Whether a register clock pin lies below a clock gate
proc pin_gated {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    foreach net [clock_path_nets [$inst findITerm [lindex [split $pin_name /] end]]] {
        set driver [clock_driver $net]
        if {$driver ne "" && [is_clock_gate $driver]} { return 1 }
    }
    return 0
}

# Ungated root of a register clock pin: the flops root or region root above it
proc pin_ungated_root {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    foreach net [clock_path_nets [$inst findITerm [lindex [split $pin_name /] end]]] {
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        if {[is_clock_gate $driver]} { return "" }
        if {[regexp {^clkbuf_(flops|region)_} [$driver getName]]} { return [$driver getName] }
    }
    return ""
}

# The gated registers set the target, since their gates can only move up
# to the region roots. Each ungated root, the range input's and the reset
# synchronizer's region roots and the roots of the ungated registers in
# the other regions, gets buffers above it until its registers lie within
# the tolerance of that target at slow. Routing shortens the estimated
# wire delays of the tree but not the cell delay of a pad buffer, so each
# pad buffer already added widens the tolerance by 13 ps (the reset
# synchronizer, padded by 14 buffers, landed 0.18 ns late after routing in
# run 020).
set pad_allowance 0.013
proc pad_ungated_roots {clock tolerance rounds} {
    set block [ord::get_db_block]
    set count 0
    set added [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set gated {}
        set ungated [dict create]
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set name [get_full_name $pin]
            with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
            if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} continue
            set time [expr {($early + $late) / 2}]
            if {[pin_gated $name]} {
                lappend gated $time
            } else {
                set root [pin_ungated_root $name]
                if {$root ne ""} { dict lappend ungated $root $time }
            }
        }
        set target [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
        puts [format "pad: %s round %d, %d gated registers at %.3f ns at slow" $clock $round [llength $gated] $target]
        set changed 0
        dict for {root times} $ungated {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set gap [expr {$target - $mean}]
            set pads [expr {[dict exists $added $root] ? [dict get $added $root] : 0}]
            if {$gap <= $tolerance + $::pad_allowance * $pads} continue
            regexp {^clkbuf_(flops|region)_(.+)$} $root -> kind region
            set prefix [expr {$kind eq "region" ? "clkbuf_pad_$region" : "clkbuf_delay_flops_$region"}]
            lassign [[[$block findInst $root] findITerm A] getAvgXY] found x y
            set cell [expr {$gap > 0.3 ? "sg13g2_buf_1" : "sg13g2_buf_2"}]
            set count_added [expr {max(1, int($gap / 0.2))}]
            dict incr added $root $count_added
            for {set step 0} {$step < $count_added} {incr step} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins $root/A] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name ${prefix}_$count -net_name [string map {clkbuf clknet} ${prefix}]_$count
                incr count
            }
            puts [format "pad: %s, %d registers %.3f ns early, %d %s added" $root [llength $times] $gap $count_added $cell]
            incr changed
        }
        if {!$changed} break
    }
    puts "pad: $count buffers above the ungated roots"
}
