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
# turns back is settled after that step. The spare flops, whose region
# spans the core, are balanced the same way, each flop a branch of its own.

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

proc balance_gated_branches {clock tolerance rounds {skip {}}} {
    set block [ord::get_db_block]
    set history [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set found [::clock_arrival::sinks $clock]
        set mean [::clock_arrival::mean [dict get $found slow]]
        set gates {}
        foreach inst [$block getInsts] {
            if {[is_clock_gate $inst] && [$inst getName] ni $skip} { lappend gates $inst }
            if {$clock eq "clk" && [string match spare_*_flop [$inst getName]]} { lappend gates $inst }
        }
        set changed 0
        foreach gate $gates {
            if {[is_clock_gate $gate]} {
                set registers [branch_registers [[$gate findITerm GCLK] getNet]]
            } else {
                set registers [list "[$gate getName]/CLK"]
            }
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
                if {$driver eq "" || ![is_clock_buffer $driver] || [is_trunk_buffer $driver]} continue
                set parent_net [[$driver findITerm A] getNet]
                if {[llength [net_sinks $parent_net]] >= 8} continue
                if {![is_clock_gate $gate]} {
                    # a spare flop moves up only onto a driver near it, since no
                    # buffer is put beside a far flop later
                    set parent [clock_driver $parent_net]
                    if {$parent eq ""} continue
                    lassign [[$parent getFirstOutput] getAvgXY] found parent_x parent_y
                    lassign [$input getAvgXY] found pin_x pin_y
                    if {abs($parent_x - $pin_x) + abs($parent_y - $pin_y) > [um 350.0]} continue
                }
                $input disconnect
                $input connect $parent_net
                if {![llength [net_sinks $input_net]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $input_net
                }
            } else {
                lassign [$input getAvgXY] found_xy x y
                set count [expr {max(1, int(-$offset / 0.12))}]
                for {set step 0} {$step < $count} {incr step} {
                    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$gate getName]/CLK"] \
                        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                        -buffer_name clkbuf_delay -net_name clknet_delay
                }
            }
            dict set history $name [expr {$previous eq $step ? $step : "settled"}]
            incr changed
        }
        puts "balance: round $round changed $changed gated branches"
        if {!$changed} break
        detailed_placement
    }
}

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------
# A macro whose read takes most of the cycle gets its clock early: the input
# of its clock buffer, or of its own clock gate, is moved up the tree onto
# the clock path of the register that captures its worst read, one level at
# a time, until the read meets its target slack at the slow corner. The tap
# stays as low on the capture register's own branch as that allows, so that
# the two clock paths share as much as they can and little common-path
# credit is lost. Each step is judged by the timer, with the derates.

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Nets of a clock pin's path, from the pin's own net up to the root's,
# through buffers and clock gates
proc clock_path_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [clock_driver $net]
        if {$driver eq ""} break
        if {[is_clock_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_clock_gate $driver]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $nets
}

# Removes clock buffers left without loads, upward from a net
proc prune_clock_net {net} {
    while {$net ne "NULL" && ![llength [net_sinks $net]]} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![is_clock_buffer $driver]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Repeats the wire from a tap's driver to a moved clock pin of an early
# macro clock. A tap high in the tree lies far from the pin: in the last
# trials of run 014 one wire of 1.4 mm from a second-level buffer loaded
# half the tree, raised its insertion by 0.5 ns and put 0.30 ns of slew at
# typical on the gate at its end. sg13g2_buf_16 repeaters every 600 um at
# most, on the straight line from the pin towards the driver, keep the
# tap's net short and the slew low; with sg13g2_buf_8 every 350 um the
# table's early clock lost 0.45 ns of its lead to routing in run 020. The
# balancing does not repeat its moves: there a repeater undid what a move
# up gained, and the branches swung.
set repeat_spacing 600.0
proc repeat_clock_wire {input} {
    set net [$input getNet]
    set driver [clock_driver $net]
    if {$driver eq ""} return
    lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [$input getAvgXY] found pin_x pin_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / 1000.0}]
    set count [expr {max(1, int($distance / $::repeat_spacing))}]
    set mover [$input getInst]
    set kept [$mover isDoNotTouch]
    $mover setDoNotTouch 0
    set load $input
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set x [expr {($pin_x + ($driver_x - $pin_x) * $fraction) / 1000.0}]
        set y [expr {($pin_y + ($driver_y - $pin_y) * $fraction) / 1000.0}]
        insert_buffer -buffer_cell sg13g2_buf_16 \
            -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
            -location [list $x $y] -buffer_name clkbuf_early -net_name clknet_early
        set load [[clock_driver [$load getNet]] findITerm A]
    }
    $mover setDoNotTouch $kept
    if {$count} {
        puts [format "advance: %d repeaters on %.0f um from %s" $count $distance [$driver getName]]
    }
}

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0
}

proc worst_slack_to {pins} {
    set path [worst_path -to $pins]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

proc mean_arrival {corner pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
    }
    if {![llength $times]} { error "mean_arrival: no arrival at $corner" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# mover: the input pin to move, as INSTANCE/PIN; macros: the macros that it
# clocks; target: the read's slack at slow; lead: the least lead of the
# macro clock pins over the capture registers at slow; captures: the
# capture registers' clock pins; to_pins: the inputs whose setup the early
# clock takes time from
proc advance_macro_clock {mover macros target lead captures to_pins} {
    set block [ord::get_db_block]
    lassign [split $mover /] mover_name mover_pin
    set input [[$block findInst $mover_name] findITerm $mover_pin]
    set macro_pins [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"]
    estimate_parasitics -placement
    set read [worst_path -from $macros]
    set slack [get_property $read slack]
    set to_slack [worst_slack_to $to_pins]
    set gap [expr {[mean_arrival slow $captures] - [mean_arrival slow $macro_pins]}]
    puts [format "advance: %s, read slack %.3f ns, lead %.3f ns, input slack %.3f ns at the start" \
              $mover_name $slack $gap $to_slack]

    # the trunk nets above the capture register of the worst read, from the
    # lowest up
    set endpoint [get_property $read endpoint]
    set register [$block findInst [get_full_name [$endpoint instance]]]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL"} { error "advance: [$register getName] has no CLK pin" }
    set taps {}
    foreach net [clock_path_nets $clock_pin] {
        set driver [clock_driver $net]
        if {$driver ne "" && [regexp {^clkbuf_(trunk|pad)_} [$driver getName]]} { lappend taps $net }
    }
    puts "advance: capture register [$register getName], [llength $taps] trunk nets above it"

    set best_slack $slack
    set best_net ""
    foreach net $taps {
        if {[llength [net_sinks $net]] >= 8} continue
        move_macro_clock $input $net
        estimate_parasitics -placement
        set slack [get_property [worst_path -from $macros] slack]
        set to_slack [worst_slack_to $to_pins]
        set gap [expr {[mean_arrival slow $captures] - [mean_arrival slow $macro_pins]}]
        puts [format "advance: %s on %s, read slack %.3f ns, lead %.3f ns, input slack %.3f ns" \
                  $mover_name [$net getName] $slack $gap $to_slack]
        if {$slack > $best_slack} {
            set best_slack $slack
            set best_net $net
        }
        if {$slack >= $target && $gap >= $lead} break
    }
    if {$slack < $target || $gap < $lead} {
        puts [format "advance: %s meets neither its slack nor its lead on the trunk; it takes the tap of the best read slack, %.3f ns" \
                  $mover_name $best_slack]
        if {$best_net ne "" && $best_net ne [$input getNet]} { move_macro_clock $input $best_net }
    }
}

# Moves a macro clock's input onto a tap net, prunes what it leaves and
# repeats the new wire
proc move_macro_clock {input net} {
    set previous [$input getNet]
    set mover_inst [$input getInst]
    set kept [$mover_inst isDoNotTouch]
    $mover_inst setDoNotTouch 0
    $input disconnect
    $input connect $net
    $mover_inst setDoNotTouch $kept
    prune_clock_net $previous
    repeat_clock_wire $input
}

# Clock arrivals of the macros' clock pins and of their capture registers,
# by corner, midway between early and late, for the run records
proc report_macro_clocks {file macros_and_captures} {
    set handle [open $file w]
    puts $handle [format "%-34s %-6s %10s %10s %10s" macro corner "macro ns" "capture ns" "lead ns"]
    foreach {label macro_pins capture_pattern} $macros_and_captures {
        set captures [get_pins $capture_pattern/CLK]
        foreach corner {slow typ fast} {
            set times {}
            foreach pin $captures {
                with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
                if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
            }
            set macro_times {}
            foreach pin [get_pins $macro_pins] {
                with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
                if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { lappend macro_times [expr {($early + $late) / 2}] }
            }
            if {![llength $times] || ![llength $macro_times]} {
                error "report_macro_clocks: no arrival for $label at $corner"
            }
            set capture [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set macro [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
            puts $handle [format "%-34s %-6s %10.3f %10.3f %10.3f" $label $corner $macro $capture [expr {$capture - $macro}]]
        }
    }
    close $handle
}

# A clock gate whose clock input lies far from its net's driver gets a
# buffer of its own beside that input, as the macros' clock pins do: the
# balancing moves late gates up the tree, and in run 014 three label store
# capture gates ended 470 um from their new driver with 0.19 ns of slew at
# typical, over the plan's 0.15 ns at any clock pin.
proc buffer_far_gate_clocks {reach} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set input [$inst findITerm CLK]
        set driver [clock_driver [$input getNet]]
        if {$driver eq ""} continue
        lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
        lassign [$input getAvgXY] found pin_x pin_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= [um $reach]} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$inst getName]/CLK"] \
            -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
            -buffer_name clkbuf_gate -net_name clknet_gate
        incr count
    }
    puts "gate clocks: $count gates more than $reach um from their driver got a buffer beside their input"
}

# A clock net whose clock gates see too much slew at typical, or any of
# whose pins sees more than the tree's limit at slow, gets a stronger
# driver. The tree builder left some upper nets with few sinks spread over
# a millimetre (a buffer driving seven sinks from y = 185 to 1,281 um in
# run 014), and the label store's capture gates on them read up to 0.19 ns
# at typical, over the plan's 0.15 ns at any clock pin. A stronger driver
# takes slew and delay off every sink of such a net alike. Only nets over
# one of these limits are changed: upsizing every net with a slow sink of
# any kind moved the balanced branches by up to 0.2 ns (run 014).
proc upsize_slow_clock_drivers {limit slow_limit} {
    set db [ord::get_db]
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    estimate_parasitics -placement
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || ![is_clock_buffer $driver] || [$driver isDoNotTouch]} continue
        set over 0
        foreach iterm [net_sinks $net] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[is_clock_gate [$iterm getInst]] && [pin_slew $pin typ] > $limit} { set over 1 }
            if {[pin_slew $pin slow] > $slow_limit} { set over 1 }
        }
        if {!$over} continue
        set size [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        $driver swapMaster [$db findMaster [lindex $sizes end]]
        incr count
    }
    puts "clock drivers: $count upsized for more than $limit ns of slew at typical at a clock gate or $slow_limit ns at slow at any pin"
}

# The greater of the rising and falling slew at a pin and corner
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 4 $pin }
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+:([0-9]+\.[0-9]+)} $text] {
        if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
    return $worst
}

# The leaves of the built subtrees, the region roots and the buffers beside
# their gates take the smallest size that keeps every pin that they drive
# within the limits: the leaf slew aim at typical and the tree's margin at
# slow. Built below the trunk's region roots, the subtrees came out with
# 227 sg13g2_buf_8 leaves, and the clock drew 5.65 mW at 125 MHz against
# 3.59 mW in release 1.3 (run 021). Sizing down the upper levels as well
# saved 0.5 mW more but made the mean latency 0.23 ns later (run 020).
proc downsize_clock_buffers {typ_limit slow_limit} {
    set db [ord::get_db]
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    estimate_parasitics -placement
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clkbuf_(leaf|region|flops|feed)} $name]} continue
        if {[$inst isDoNotTouch]} continue
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size <= 0} continue
        set pins {}
        foreach iterm [net_sinks [[$inst getFirstOutput] getNet]] {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {![llength $pins]} continue
        set chosen $size
        for {set smaller 0} {$smaller < $size} {incr smaller} {
            $inst swapMaster [$db findMaster [lindex $sizes $smaller]]
            set fits 1
            foreach pin $pins {
                if {[pin_slew $pin typ] > $typ_limit || [pin_slew $pin slow] > $slow_limit} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set chosen $smaller
                break
            }
        }
        $inst swapMaster [$db findMaster [lindex $sizes $chosen]]
        if {$chosen != $size} { incr count }
    }
    puts "clock buffers: $count downsized within $typ_limit ns at typical and $slow_limit ns at slow"
}
