# ============================================================================
# channel.tcl : members of the label store's shared channel
# ============================================================================
# The channel between the upper and middle macros of each label store
# column holds their ties, the flops that capture their outputs with the
# gates before them, and the buffers and delay cells that repair puts on
# their pins. All else stays out, so the channel fence is kept up to date
# before each legalization.

proc is_flop {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
proc is_tie  {inst} { string match sg13g2_tie* [[$inst getMaster] getName] }

# The cells from an output net to the flop that it alone feeds, through at
# most three single-fanout gates; empty where no such flop is reached.
proc capture_cone {net} {
    set cone {}
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[$net getBTermCount] > 0} { return {} }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] != 1} { return {} }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} { return {} }
        lappend cone $inst
        if {[is_flop $inst]} {
            return [expr {[[$sink getMTerm] getName] eq "D" ? $cone : {}}]
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} { return {} }
    }
    return {}
}

proc channel_cells {macros} {
    set cells {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                foreach inst [capture_cone $net] { dict set cells [$inst getName] $inst }
                continue
            }
            # inputs: ties, and repair's buffers or delay cells that drive
            # this pin alone
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {[is_tie $inst] || ([$net getITermCount] == 2 && ![is_flop $inst])} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    dict values $cells
}

# The macros on either side of each channel, by their place.
proc channel_macros {} {
    set group [[ord::get_db_block] findGroup store_channel]
    set region [$group getRegion]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro_box [$inst getBBox]
        foreach box [$region getBoundaries] {
            if {[$macro_box xMin] < [$box xMax] && [$macro_box xMax] > [$box xMin]
                && ([$macro_box yMax] <= [$box yMin] + [um 20.0] && [$macro_box yMax] >= [$box yMin] - [um 20.0]
                    || [$macro_box yMin] >= [$box yMax] - [um 20.0] && [$macro_box yMin] <= [$box yMax] + [um 20.0])} {
                lappend macros $inst
                break
            }
        }
    }
    return $macros
}

# Boxes of the channel fence, each as {x_min y_min x_max y_max}
proc channel_fence_boxes {} {
    set region [[[ord::get_db_block] findGroup store_channel] getRegion]
    lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

# A cell outside the channel whose output feeds only channel cells (a clock
# buffer of the capture flops, a repair buffer of a tie) joins them, so that
# its net does not cross the macros. At placement the last buffers before
# the channel macros' inputs join too: an SRAM pin at the end of a wire that
# ran around the macros exceeded its slew limit at sign-off, while the flow's
# timer saw a third of that slew. Later stages leave them where they are,
# since a late move of that length undoes routing and repair. Where every
# macro of a store region or a bank clock line faces one channel, the
# layout can keep the region's root and the line's first buffer where the
# trunk put them: drawn into the channel, the root left the 1024-word
# derivative's region 375 um from its sinks, and the banks' gate could not
# drive the wire to the line's buffer (0.49 ns of slew at slow).
proc feeds_only_group {inst group macros} {
    if {$::trunk_outside_channel && [regexp {^clkbuf_(bank_lead|region)_} [$inst getName]]} { return 0 }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getBTermCount] > 0} { return 0 }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set sink [$iterm getInst]
        if {[$sink getGroup] ne $group && $sink ni $macros} { return 0 }
        incr sinks
    }
    expr {$sinks > 0}
}

proc update_channel_group {{with_pin_drivers 0}} {
    set block [ord::get_db_block]
    set group [$block findGroup store_channel]
    set macros [channel_macros]
    set sink_macros [expr {$with_pin_drivers ? $macros : {}}]
    set added 0
    foreach inst [channel_cells $macros] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr added
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_flop $inst]} continue
            if {[feeds_only_group $inst $group $sink_macros]} {
                $group addInst $inst
                incr added
                set grown 1
            }
        }
    }
    puts "channel: $added cells joined the channel group"
}
