# ============================================================================
# scan.tcl : scan flop swap and chain stitching of ccl
# ============================================================================
# Both steps edit the database directly, since the platform's scan commands
# crash on IHP once the power grid is built.

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set core_chains 7
set bus_chain   7

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin under the same name, in the
# same place and group. Scan enables join the scan_en port, scan data stay
# open until the chains are stitched after global placement. Scan flops
# that synthesis chose itself lose their tied test pins to the same nets.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master_name]} {
            set twin [$db findMaster [dict get $::scan_twins $master_name]]
            set name [$inst getName]
            set connections {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
            }
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            set group  [$inst getGroup]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $twin $name]
            foreach {pin net} $connections {
                [$inst findITerm $pin] connect $net
            }
            [$inst findITerm SCE] connect $scan_enable
            $inst setLocation $x $y
            $inst setOrient $orient
            $inst setPlacementStatus $status
            if {$group ne "NULL"} { $group addInst $inst }
            incr swapped
        } elseif {[string match sg13g2_sdf* $master_name]} {
            foreach pin {SCE SCD} {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            }
            [$inst findITerm SCE] connect $scan_enable
            incr kept
        }
    }
    puts "scan: $swapped flops swapped, $kept scan flops from synthesis"
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# Walks back from the clock pin through buffers, inverters and clock gates
# to the port that feeds it.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Flops on clk are cut into seven chains of equal length by x; each chain
# runs north along the west half of its strip and back south along the east
# half, so that it starts and ends near the south edge, where the scan pins
# are. Flops on hclk form chain 7. A chain never ends on the first stage of
# a synchronizer. Each scan_out pin is driven through the buffer that
# replaces its tie cell.
proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

proc serpentine {flops} {
    set by_x [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -command {apply {{a b} {expr {[flop_y $b] - [flop_y $a]}}}} [lrange $by_x $half end]]
    concat $north $south
}

proc first_stage {inst} {
    string match *sync*.stage1* [$inst getName]
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set core_flops {}
    set bus_flops  {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        switch -- [clock_port_of $inst] {
            clk     { lappend core_flops $inst }
            hclk    { lappend bus_flops $inst }
            default { error "scan: [$inst getName] is clocked by neither clk nor hclk" }
        }
    }

    set by_x [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $core_flops]
    set chains {}
    set count [llength $by_x]
    for {set chain 0} {$chain < $::core_chains} {incr chain} {
        set first [expr {$chain * $count / $::core_chains}]
        set last  [expr {($chain + 1) * $count / $::core_chains - 1}]
        lappend chains [serpentine [lrange $by_x $first $last]]
    }
    lappend chains [serpentine $bus_flops]

    set buffer [$db findMaster sg13g2_buf_2]
    set chain 0
    foreach flops $chains {
        # keep the synchronizer's first stage off the end
        set tail [expr {[llength $flops] - 1}]
        while {$tail > 0 && [first_stage [lindex $flops $tail]]} { incr tail -1 }
        set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

        set previous [$block findNet "scan_in\[$chain\]"]
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                [$inst findITerm Q] connect $previous
            }
        }

        set out_net [$block findNet "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                lassign [$tie getLocation] x y
                odb::dbInst_destroy $tie
            }
        }
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $out_net
        set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        $driver setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
        $driver setPlacementStatus PLACED
        puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
        incr chain
    }
    global_connect
}
