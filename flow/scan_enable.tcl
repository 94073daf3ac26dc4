# ============================================================================
# scan_enable.tcl : scan enable tree of ccl
# ============================================================================
# scan_en reaches every scan flop and clock gate. Its tree has one branch
# root a clock region, the spare flops' included, placed at the centre of
# that region's enable pins, and a root chain between the port and the
# branches. Hold delay goes into
# the root chain for what every branch needs and above a branch root for
# what that branch needs more; hold repair sees only the rest. The tree's
# own cells are kept from repair, which otherwise resized the delay cells
# and removed the root.

proc scan_enable_net {} {
    set block [ord::get_db_block]
    set net [$block findNet scan_en]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
            return [[$inst getFirstOutput] getNet]
        }
    }
    return $net
}

proc scan_enable_buffer {name master_name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setDoNotTouch 1
    return $inst
}

proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set source [scan_enable_net]
    set sinks [dict create]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        set region [expr {[string match spare_* $name] ? "spare" : [unit_region $name]}]
        if {$region eq ""} { error "scan enable: no region for $name" }
        dict lappend sinks $region $iterm
    }
    set centres [clock_region_centres $sinks]

    # root next to the port's driver
    set driver [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found root_x root_y
    } else {
        set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
        set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set root_y [expr {[[$block getCoreArea] yMin] + [um 5.0]}]
    }
    set root_net [odb::dbNet_create $block scanen_net_root]
    scan_enable_buffer scanen_root_0 sg13g2_buf_8 $root_x $root_y $source $root_net

    dict for {region iterms} $sinks {
        set net [odb::dbNet_create $block scanen_net_$region]
        lassign [dict get $centres $region] x y
        scan_enable_buffer scanen_branch_$region sg13g2_buf_8 $x $y $root_net $net
        foreach iterm $iterms {
            move_iterm $iterm $net
        }
        puts [format "scan enable: branch %-6s %4d pins at (%.0f, %.0f)" $region [llength $iterms] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Hold delay
# ----------------------------------------------------------------------------
proc scan_enable_pins {region} {
    set pins {}
    foreach iterm [branch_loads [[[ord::get_db_block] findInst scanen_branch_$region] getFirstOutput]] {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# Inputs below a driver's output, through buffers, inverters and delay cells
proc branch_loads {output} {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend loads {*}[branch_loads [[$iterm getInst] getFirstOutput]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc worst_hold_to {pins} {
    set path [lindex [find_timing_paths -to $pins -corner fast -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "scan enable: no hold path to [llength $pins] enable pins" }
    get_property $path slack
}

# Adds a delay cell above a pin, beside it
proc scan_enable_delay {pin name} {
    lassign [split $pin /] inst_name terminal
    set load [[ord::get_db_block] findInst $inst_name]
    set iterm [$load findITerm $terminal]
    lassign [$iterm getAvgXY] found x y
    $load setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    $load setDoNotTouch 1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

proc pad_scan_enable {margin steps} {
    set regions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scanen_branch_(.+)$} [$inst getName] -> region]} { lappend regions $region }
    }
    set pins [dict create]
    foreach region $regions { dict set pins $region [scan_enable_pins $region] }

    # root chain: until the branch that needs least has the margin
    for {set step 1} {$step <= $steps} {incr step} {
        estimate_parasitics -placement
        set slacks [lmap region [dict keys $pins] {worst_hold_to [dict get $pins $region]}]
        set best [tcl::mathfunc::max {*}$slacks]
        puts [format "scan enable: root step %d, hold %.3f to %.3f ns over the branches" $step \
                  [tcl::mathfunc::min {*}$slacks] $best]
        if {$best >= $margin} break
        scan_enable_delay scanen_root_0/A scanen_root_$step
    }

    # branch roots: the rest
    dict for {region list} $pins {
        for {set step 0} {$step < $steps} {incr step} {
            estimate_parasitics -placement
            set slack [worst_hold_to $list]
            puts [format "scan enable: branch %s step %d, worst hold %.3f ns" $region $step $slack]
            if {$slack >= $margin} break
            scan_enable_delay scanen_branch_$region/A scanen_delay_${region}_$step
        }
    }
}
