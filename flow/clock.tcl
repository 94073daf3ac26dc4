# ============================================================================
# clock.tcl : balancing of gated clock branches
# ============================================================================
# The tree builder balances a gate's branch by its own delay model, which
# put the label store's capture branches 0.25 to 0.4 ns late at the slow
# corner, and they stayed late after routing. Each branch is measured here
# by the timer instead, and a late gate takes its clock from the net above
# its driver, an early one gets a delay buffer, until every branch is within
# the tolerance of the mean of all registers. A move up takes 0.15 to 0.45
# ns off a branch and a delay buffer adds about 0.1 ns, so a branch that
# turns back is settled after that step.

proc is_clock_gate {inst} { string match sg13g2_*lgcp* [[$inst getMaster] getName] }
proc is_clock_buffer {inst} { string match clkbuf* [$inst getName] }

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# Clock pins of the registers below a net, through clock buffers, but not
# through another gate
proc branch_registers {net} {
    set found {}
    foreach iterm [net_sinks $net] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            lappend found {*}[branch_registers [[$inst getFirstOutput] getNet]]
        } elseif {![is_clock_gate $inst]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# Latency at the slow corner, midway between early and late, as the port
# budgets count it
proc slow_latency {clock pin_name} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 [get_pins $pin_name] }
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc balance_gated_branches {clock tolerance rounds} {
    set block [ord::get_db_block]
    set history [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set found [::clock_arrival::sinks $clock]
        set mean [::clock_arrival::mean [dict get $found slow]]
        set gates {}
        foreach inst [$block getInsts] {
            if {[is_clock_gate $inst]} { lappend gates $inst }
        }
        set changed 0
        foreach gate $gates {
            set registers [branch_registers [[$gate findITerm GCLK] getNet]]
            set times [lsearch -all -inline -not [lmap pin $registers {slow_latency $clock $pin}] {}]
            if {![llength $times]} continue
            set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            if {abs($offset) <= $tolerance} continue
            set name [$gate getName]
            set step [expr {$offset > 0 ? "up" : "delay"}]
            set previous [expr {[dict exists $history $name] ? [dict get $history $name] : $step}]
            if {$previous eq "settled"} continue
            puts [format "balance: round %d, %s, %d registers, %+.3f ns from the mean %.3f ns" \
                      $round $name [llength $times] $offset $mean]

            set input [$gate findITerm CLK]
            set input_net [$input getNet]
            if {$offset > 0} {
                set driver ""
                foreach iterm [$input_net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq "" || ![is_clock_buffer $driver]} continue
                set parent_net [[$driver findITerm A] getNet]
                if {[llength [net_sinks $parent_net]] >= 8} continue
                $input disconnect
                $input connect $parent_net
                if {![llength [net_sinks $input_net]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $input_net
                }
            } else {
                lassign [$input getAvgXY] found_xy x y
                insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$gate getName]/CLK"] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name clkbuf_delay -net_name clknet_delay
            }
            dict set history $name [expr {$previous eq $step ? $step : "settled"}]
            incr changed
        }
        puts "balance: round $round changed $changed gated branches"
        if {!$changed} break
        detailed_placement
    }
}
