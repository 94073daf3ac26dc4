# ============================================================================
# cts.tcl : clock trees, timing and hold repair of ccl
# ============================================================================

set stage_input 5_place
source flow/setup.tcl
source flow/checks.tcl
source flow/channel.tcl
source flow/clock.tcl
source flow/trunk.tcl
source flow/scan_enable.tcl
read_constraints

# ----------------------------------------------------------------------------
# Channel fence
# ----------------------------------------------------------------------------
# The tree builder places no cell inside the label store's channel fence, so
# with the fence up the capture branches were built south of the macros and
# then dragged into the channel by legalization: 250 mm of clock wire, and
# those branches 1.1 ns off their planned latency. The fence comes down for
# the tree and goes up again with the same members.
set block  [ord::get_db_block]
set group  [$block findGroup store_channel]
set region [$group getRegion]
set fence  [channel_fence_boxes]
set members [$group getInsts]
foreach inst $members {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro's clock pins get a buffer of their own beside them before the
# tree is built. The builder otherwise drove the channel macros from the far
# side of their column, over 400 to 1,400 um of wire, and their clock pins
# read 0.16 ns of slew at typical after routing.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found_xy x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $pins]} continue
    set location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
        -buffer_name clkbuf_macro -net_name clknet_macro
}
set macro_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_macro* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend macro_buffers $inst
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk and the region roots are placed by query before the subtrees
# are built below the roots.
build_clock_trunk
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# IHP's fanout limit of 8 binds the clocks too, so leaves take eight sinks
# at most. A leaf of eight flops (23 fF of clock pins) and 80 um across
# (about 250 um of wire, 36 fF) loads a buf_2 with about 60 fF, which
# switches in about 0.13 ns at typical, so the leaves aim at 0.13 ns and are
# mostly buf_2. Larger buffers are left to the upper levels, and buf_16 to
# the root. The builder's own skew bound stays loose at 0.25 ns, since the
# gated branches are balanced by the timer below and the routed trial of
# this tree read 0.36 ns at slow against the limit of 0.6.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 0.25 -max_slew 0.13 \
    -clk_nets [region_clock_nets]
set_propagated_clock [all_clocks]

set region [odb::dbRegion_create $block store_channel]
$region setRegionType EXCLUSIVE
foreach box $fence {
    odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region store_channel]
foreach inst $members {
    $group addInst $inst
}

# The channel macros' buffers stay beside their pins, inside the fence.
foreach inst $macro_buffers {
    lassign [$inst getLocation] x y
    foreach box $fence {
        if {$x >= [lindex $box 0] && $x <= [lindex $box 2]
            && $y >= [lindex $box 1] - [um 20.0] && $y <= [lindex $box 3] + [um 20.0]} {
            $group addInst $inst
            break
        }
    }
}
update_channel_group
detailed_placement

# ----------------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------------
# The built subtrees are sized down for power before they are measured,
# so that the padding and the balancing below see their final delays.
set ::clock_tree_built 1
read_constraints
downsize_clock_buffers 0.13 0.22
detailed_placement

# ----------------------------------------------------------------------------
# Region roots
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
report_region_arrivals $build/reports/cts_regions_built.txt
pad_ungated_roots clk 0.04 8
pad_ungated_roots hclk 0.04 8
update_channel_group
detailed_placement
report_region_arrivals $build/reports/cts_regions_padded.txt

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The label store banks' own gate clocks macros only, and is left to the
# early clocks below.
set memory_gate u_label_store.u_memory_gate.u_gate
set ::clock_tree_built 1
balance_gated_branches clk 0.05 10 [list $memory_gate]
balance_gated_branches hclk 0.05 6
update_channel_group
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints
check_constraints $build/reports/cts_check_setup.txt

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------
# At 125 MHz two macro reads take most of the cycle: the equivalence table's
# port A (read every cycle of pass one, so no multicycle is possible) and
# the label store banks. Each gets its clock early, by the timer, until its
# read has the target slack at slow with the placement's wires; routing
# took up to 0.2 ns from such paths in earlier runs, and the banks' reads
# 0.1 to 0.2 ns more than the table's, so the banks aim higher. The table's
# clock buffer moves; the banks' own gate moves, so that the banks keep their
# gating and the 105 registers of the unit's gate stay balanced. Their input
# paths lose what the reads gain, and repair below takes them up.
proc macro_clock_buffer {macro_name} {
    foreach inst $::macro_buffers {
        foreach iterm [net_sinks [[$inst getFirstOutput] getNet]] {
            if {[[$iterm getInst] getName] eq $macro_name} { return $inst }
        }
    }
    error "no clock buffer drives $macro_name"
}
set table_macro u_label_core.u_table.u_sram.u_macro
set table_buffer [macro_clock_buffer $table_macro]
advance_macro_clock "[$table_buffer getName]/A" [get_cells $table_macro] 0.25 1.09 \
    [get_pins u_label_core.u_table.entry_*/CLK] \
    [get_pins -of_objects [get_cells $table_macro] -filter "direction == input"]
set bank_macros [get_cells u_label_store.g_bank*.u_memory.u_macro]
advance_macro_clock "$memory_gate/CLK" $bank_macros 0.35 0.36 \
    [get_pins u_label_store.bank_capture*/CLK] \
    [concat [get_pins -of_objects $bank_macros -filter "direction == input"] [get_pins $memory_gate/GATE]]
buffer_far_gate_clocks 300.0
upsize_slow_clock_drivers 0.12 0.22
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable hold
# ----------------------------------------------------------------------------
pad_scan_enable 0.12 8
update_channel_group
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold into the SRAMs is worst at slow, so hold is repaired with all corners
# loaded, with a margin of 0.1 ns.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
repair_timing -setup -setup_margin 0.0
update_channel_group
detailed_placement
check_placement
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_region_arrivals $build/reports/cts_regions.txt
report_macro_clocks $build/reports/cts_macro_clocks.txt [list \
    "equivalence table" "$table_macro/A_CLK" u_label_core.u_table.entry_* \
    "label store banks" "u_label_store.g_bank*.u_memory.u_macro/A_CLK" u_label_store.bank_capture*]
foreach corner {slow fast typ} {
    report_checks -corner $corner -path_delay max -group_path_count 10 > $build/reports/cts_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $build/reports/cts_hold_$corner.txt
}
report_wns -digits 3 > $build/reports/cts_slack.txt
report_tns -digits 3 >> $build/reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $build/reports/cts_slack.txt
report_design_area >> $build/reports/cts_slack.txt

save_stage 6_cts
