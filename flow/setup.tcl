# ============================================================================
# setup.tcl : libraries, corners and layers of the ccl layout
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist}
set build    $::env(FLOW_BUILD)

# The label store's macro and bank count, unless a layout names others
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set store_banks  6
set range_below_store 0
set trunk_outside_channel 0
set line_gap_blocked 0
set anchor_label_registers 0
set bus_anchor_patterns {}
set place_density 0.62
set hub_by_registers 0

# Each outline of the block has its own settings.
set layout [expr {[info exists ::env(FLOW_LAYOUT)] ? $::env(FLOW_LAYOUT) : "base"}]
source flow/layouts/$layout.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# The first stage reads the views, every later one the database before it.
# The platform's LEF is the one that sign-off reads, and its via rules
# differ from the kit's. Macros the platform lacks come from the kit.
if {$::stage_input eq "netlist"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        if {[file exists $platform/lef/$macro.lef]} {
            read_lef $platform/lef/$macro.lef
        } else {
            read_lef $kit/sg13g2_sram/lef/$macro.lef
        }
    }
} else {
    read_db $build/$::stage_input.odb
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The macros have no fast view at -40 C, so their -55 C view stands in.
define_corners slow fast typ
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
}
foreach {corner names} $corner_files {
    lassign $names cell_view macro_view
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
}

if {$::stage_input eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design ccl
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The platform's values are nominal. Slow takes the maximum and fast the
# minimum RC, about 11 % either side, as the extraction at sign-off does.
source $platform/setRC.tcl
set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
foreach {corner scale} {slow 1.11 fast 0.89 typ 1.0} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
}

foreach {corner scale} {slow 1.11 fast 0.89 typ 1.0} {
    set_wire_rc -corner $corner -signal \
        -resistance [expr {2.07259E-03 * $scale}] -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock \
        -resistance [expr {2.48603E-03 * $scale}] -capacitance [expr {1.44812E-04 * $scale}]
}

# Signals stay on Metal1 to Metal5, since TopMetal2 belongs to the chip top.
# The first stage sets the layers once it has tracks.
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}
if {$::stage_input ne "netlist"} {
    set_layers
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Clock gates come only from the RTL, every flop is a scan flop after the
# swap, and the platform bars the drive-2 reset flop.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
              sg13g2_fill_* sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc um {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc save_stage {name} {
    write_db      $::build/$name.odb
    write_def     $::build/$name.def
    write_verilog $::build/$name.v
}

# Extracted parasitics reach the timer only through a SPEF, read for every
# corner. Sign-off scales them by 12 % either way at slow and fast.
proc read_extracted {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::build/$name.spef
    foreach corner {slow fast typ} {
        read_spef -corner $corner $::build/$name.spef
    }
}

# The flow times the functional mode with the scan enable free. A constraint
# that names nothing stops the stage. One layout serves both speed grades,
# so it is built and repaired at the 125 MHz grade, whose period, stream
# budgets and period-long bounds are each the tighter of the two; hold and
# the bus side are the same in both.
set flow_sdc [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints/ccl_func_125mhz.sdc"}]
proc read_constraints {} {
    set ::ccl_scan_en_free 1
    with_output_to_variable messages { read_sdc $::flow_sdc }
    puts -nonewline $messages
    set faults [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $messages]
    if {$faults} {
        error "constraints: $faults warnings while reading $::flow_sdc"
    }
}
