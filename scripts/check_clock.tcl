# ============================================================================
# check_clock.tcl : clock tree insertion, skew and port register offsets
# ============================================================================
# Run in the layout tool on a stage after the tree, as the flow's stages
# are: STAGE names the database (6_cts, 8_eco) and FLOW_BUILD its folder.
# A routed stage is timed on its extracted SPEF.

set stage_input $::env(STAGE)
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
if {[file exists $build/$stage_input.spef]} {
    foreach corner {slow fast typ} { read_spef -corner $corner $build/$stage_input.spef }
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set max_insertion   2.7
set max_mean        2.2
set max_skew        0.40
set max_tree_skew   0.6
set max_port_offset 0.20
set port_patterns   {rng_* lbl_* h* irq}

# The skew of the specification's clock tree counts every sink of clk at
# slow: register, macro and clock gate clock pins (max_tree_skew). The
# registers alone are held to max_skew. The equivalence table and the label
# store banks are clocked early (plan section 7.5), so their leads are
# reported by name; the layout's settings give the bank count.
set early_macros    {u_label_core.u_table.u_sram.u_macro u_label_store.g_bank*}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
set port_pins {}
# irq exists only on the interrupt ECO layouts.
foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
        if {[get_name $port] in {hclk}} continue
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] { lappend port_pins $pin }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only -flat] { lappend port_pins $pin }
        }
    }
}
set port_registers {}
foreach pin $port_pins {
    set inst [get_name [get_cells -of_objects $pin]]
    dict set port_registers $inst 1
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The latency of a rising clock at a pin, midway between early and late, as
# the helper of the constraints measures registers.
proc pin_latency {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {![llength $macro_pins]} {
    puts "FAIL no macro clock pin found"
    exit 1
}

# ----------------------------------------------------------------------------
# Clock gate clock pins
# ----------------------------------------------------------------------------
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend gate_pins [get_pins "[$inst getName]/CLK"]
    }
}
if {![llength $gate_pins]} {
    puts "FAIL no clock gate found"
    exit 1
}

# ----------------------------------------------------------------------------
# Latencies by clock and corner
# ----------------------------------------------------------------------------
set faults {}
foreach clock {clk hclk} {
    # The constraints' helper keeps the SRAMs among the sinks, since the
    # layout tool does not mark them as macros; they are judged on their own
    # below.
    set found {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        dict for {pin time} $pins {
            if {[lsearch -exact $macro_pins $pin] < 0} { dict set found $corner $pin $time }
        }
    }
    if {![dict size $found]} {
        lappend faults "$clock: no propagated latencies"
        continue
    }
    dict for {corner pins} $found {
        set times [dict values $pins]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set worst_offset 0.0
        set worst_pin ""
        set checked 0
        dict for {pin time} $pins {
            set inst [get_name [get_cells -of_objects $pin]]
            if {![dict exists $port_registers $inst]} continue
            incr checked
            set offset [expr {abs($time - $mean)}]
            if {$offset > $worst_offset} { set worst_offset $offset; set worst_pin [get_full_name $pin] }
        }
        puts [format "%-5s %-5s registers %5d  insertion %.3f to %.3f ns  mean %.3f  skew %.3f  port registers %4d, furthest %.3f ns (%s)" \
                  $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] $checked $worst_offset $worst_pin]
        if {$corner eq "slow" && $high > $max_insertion} {
            lappend faults "$clock $corner: insertion $high ns over $max_insertion"
        }
        if {$clock eq "clk" && $corner eq "slow" && $mean > $max_mean} {
            lappend faults "$clock $corner: mean insertion $mean ns over $max_mean"
        }
        if {$corner eq "slow" && $high - $low > $max_skew} {
            lappend faults "$clock $corner: skew [expr {$high - $low}] ns over $max_skew"
        }
        if {$worst_offset > $max_port_offset} {
            lappend faults "$clock $corner: port register $worst_pin is $worst_offset ns from the mean"
        }
        if {$checked == 0} {
            lappend faults "$clock $corner: no port register found"
        }
        if {$clock eq "clk"} {
            # every sink of the tree, by class
            set earliest [list $low register [get_full_name [lindex [dict keys $pins] [lsearch -exact $times $low]]]]
            set latest   [list $high register [get_full_name [lindex [dict keys $pins] [lsearch -exact $times $high]]]]
            set macro_offset 0.0
            set balanced 0
            set leads {}
            foreach pin $macro_pins {
                set time [pin_latency $pin $corner $clock]
                set name [get_full_name $pin]
                if {$time eq ""} {
                    lappend faults "$clock $corner: no latency at $name"
                    continue
                }
                if {$time < [lindex $earliest 0]} { set earliest [list $time macro $name] }
                if {$time > [lindex $latest 0]}   { set latest   [list $time macro $name] }
                set early 0
                foreach pattern $early_macros {
                    if {[string match $pattern/* $name]} { set early 1 }
                }
                if {$early} {
                    dict set leads [regsub {/[AB]_CLK$} $name ""] [expr {$mean - $time}]
                } else {
                    incr balanced
                    set macro_offset [expr {max($macro_offset, abs($time - $mean))}]
                }
            }
            set gates 0
            set gate_low ""
            foreach pin $gate_pins {
                set time [pin_latency $pin $corner $clock]
                if {$time eq ""} continue
                incr gates
                set name [get_full_name $pin]
                if {$gate_low eq "" || $time < $gate_low} { set gate_low $time }
                if {$time < [lindex $earliest 0]} { set earliest [list $time "clock gate" $name] }
                if {$time > [lindex $latest 0]}   { set latest   [list $time "clock gate" $name] }
            }
            puts [format "%-5s %-5s macro clock pins %d, the %d balanced ones at most %.3f ns from the register mean" \
                      $clock $corner [llength $macro_pins] $balanced $macro_offset]
            dict for {macro lead} $leads {
                puts [format "%-5s %-5s early macro %s leads the register mean by %.3f ns" $clock $corner $macro $lead]
            }
            puts [format "%-5s %-5s clock gates %d, the earliest %.3f ns ahead of the register mean" \
                      $clock $corner $gates [expr {$mean - $gate_low}]]
            set tree_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
            puts [format "%-5s %-5s tree sinks %d, skew %.3f ns, earliest %.3f ns (%s %s), latest %.3f ns (%s %s)" \
                      $clock $corner [expr {[llength $times] + [llength $macro_pins] + $gates}] $tree_skew \
                      [lindex $earliest 0] [lindex $earliest 1] [lindex $earliest 2] \
                      [lindex $latest 0] [lindex $latest 1] [lindex $latest 2]]
            if {$corner eq "slow" && $tree_skew > $max_tree_skew} {
                lappend faults [format "%s %s: skew over every sink %.3f ns over %.1f, from %s %s to %s %s" \
                                    $clock $corner $tree_skew $max_tree_skew [lindex $earliest 1] [lindex $earliest 2] \
                                    [lindex $latest 1] [lindex $latest 2]]
            }
            if {$macro_offset > $max_skew} {
                lappend faults "$clock $corner: a balanced macro clock pin is $macro_offset ns from the mean"
            }
            if {[dict size $leads] != $::store_banks + 1} {
                lappend faults "$clock $corner: [dict size $leads] early macros found, wanted [expr {$::store_banks + 1}]"
            }
            if {$gates == 0} {
                lappend faults "$clock $corner: no clock gate on the tree"
            }
        }
    }
}

foreach fault $faults { puts "FAIL $fault" }
puts "check_clock: [llength $faults] faults"
if {[llength $faults]} { exit 1 }
