# ============================================================================
# timing.tcl : Liberty timing view of a level at one corner
# ============================================================================
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_LIB)
set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Only this corner's Liberty and parasitics are read. With all three
# corners loaded, the fast view carried the slow corner's minimum period.
# The macros have no fast view at -40 C, so their -55 C view stands in, as
# in the flow.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macros [$master getName] 1 }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro [dict keys $macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[string map {m40C m55C} $corner].lib
}
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The copy has no set_driving_cell, which the model would count into every
# arc from an input. The scan enable is left free, as in the flow, so that
# its arcs are in the view. A constraint that names nothing stops the view.
set ::clock_tree_built 1
set ::ccl_scan_en_free 1
with_output_to_variable messages { read_sdc $::env(HANDOFF_SDC) }
puts -nonewline $messages
if {[regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages]} {
    error "constraints: warnings while reading $::env(HANDOFF_SDC)"
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
set library [file rootname [file tail $view]]
write_timing_model -library_name $library -cell_name ccl $view

# The model gives the earliest and latest insertion of each clock. The top
# balances to the mean over the registers, which the library's comment
# carries.
set means {}
foreach clock {clk hclk} {
    lappend means [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
}
set comment "mean clock insertion at the registers: [join $means {, }]"
puts "timing view: $comment"
set handle [open $view]
set text [read $handle]
close $handle
if {[regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text] != 1} {
    error "timing view: no library comment in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
