# ============================================================================
# ties.tcl : shared tie cells of ccl
# ============================================================================
# Synthesis leaves one tie-low and one tie-high cell for the whole block.
# Their loads are split into groups of at most eight, the kit's fanout
# limit, and each group gets a tie cell of its own beside it. A macro's
# group holds pins of one value along one pin edge, so its net runs along
# the edge on Metal3 and drops to each pin on Metal2. Repair leaves the
# shared ties alone, since it would split them again.

set tie_fanout 8

proc tie_value {inst} {
    switch -- [[$inst getMaster] getName] {
        sg13g2_tiehi { return hi }
        sg13g2_tielo { return lo }
    }
    return ""
}

proc tie_output {value} {
    expr {$value eq "hi" ? "L_HI" : "L_LO"}
}

# Loads of the ties that synthesis left, by value, as {value {iterm ...}}
proc tie_loads {} {
    set loads [dict create hi {} lo {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set value [tie_value $inst]
        if {$value eq "" || [regexp {^(spare|tie)_} [$inst getName]]} continue
        set net [[$inst findITerm [tie_output $value]] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { dict lappend loads $value $iterm }
        }
    }
    return $loads
}

# Ties without loads, the spare clusters' own and those of ports excepted
proc remove_idle_ties {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set value [tie_value $inst]
        if {$value eq "" || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm [tie_output $value]] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [$net getBTermCount] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr count
    }
    return $count
}

# One tie cell for a group of loads, placed at (x, y) in database units
# when given
proc tie_group {value loads name {x ""} {y ""}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$value eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [tie_output $value]] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    if {$x ne ""} {
        $inst setLocation [expr {max([[$block getCoreArea] xMin], $x - [$master getWidth] / 2)}] $y
        $inst setPlacementStatus PLACED
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------
# Pins of one value are taken along the edge in order, and a group closes
# at eight pins or when the next pin lies more than the span from its
# first. The groups are formed before the macros are placed, since the
# channel's width counts their ties, and the ties are placed by query after
# global placement.
proc share_macro_ties {span} {
    set block  [ord::get_db_block]
    set loads  [tie_loads]
    set count  0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach value {lo hi} {
            set pins {}
            foreach iterm [dict get $loads $value] {
                if {[$iterm getInst] ne $macro} continue
                set box [[$iterm getMTerm] getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
            }
            set pins [lsort -integer -index 0 $pins]
            set groups {}
            set group {}
            foreach pin $pins {
                if {[llength $group] == $::tie_fanout
                    || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
                    lappend groups $group
                    set group {}
                }
                lappend group $pin
            }
            if {[llength $group]} { lappend groups $group }
            foreach group $groups {
                tie_group $value [lmap pin $group {lindex $pin 1}] tie_macro_$count
                incr count
            }
            puts [format "ties: %s %s, %d pins, %d ties" [$macro getName] $value [llength $pins] [llength $groups]]
        }
    }
    puts "ties: $count shared ties on macro pins"
}

# Each tie stands in the first row off the halo, under its group's middle.
proc place_macro_ties {halo} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match tie_macro_* [$inst getName]]} continue
        set xs {}
        set macro ""
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            set macro [$iterm getInst]
        }
        set box [$macro getBBox]
        set xs [lsort -integer $xs]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - [[$inst getMaster] getWidth] / 2}]
        set x [expr {max([$box xMin], min($x, [$box xMax] - 2 * [[$inst getMaster] getWidth]))}]
        if {$y > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Logic pins
# ----------------------------------------------------------------------------
# The remaining loads, mostly the reset pins of flops without a reset, are
# grouped by placement in squares of the given side, in order along x.
proc share_logic_ties {side} {
    set loads [tie_loads]
    set count 0
    set total 0
    foreach value {lo hi} {
        set squares [dict create]
        foreach iterm [dict get $loads $value] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                error "ties: macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still on a shared tie"
            }
            lassign [$iterm getAvgXY] found x y
            dict lappend squares "[expr {$x / $side}],[expr {$y / $side}]" [list $x $y $iterm]
        }
        foreach key [lsort [dict keys $squares]] {
            set pins [lsort -integer -index 0 [dict get $squares $key]]
            for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
                set group [lrange $pins $first [expr {$first + $::tie_fanout - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
                tie_group $value [lmap pin $group {lindex $pin 2}] tie_logic_$count $x $y
                incr count
                incr total [llength $group]
            }
        }
    }
    global_connect
    puts "ties: $count shared ties on $total logic pins"
}
