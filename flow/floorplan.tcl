# ============================================================================
# floorplan.tcl : outline, rows and tracks of ccl
# ============================================================================

set stage_input netlist
source flow/setup.tcl

read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The base's core is 3:2 wide and sized for 53 % utilization at the first
# synthesis with scan flops (the run record of the first layout derives
# it). A derivative's core is sized here for its utilization and aspect
# (width over height, square unless given), counting every flop as its
# scan twin and the macros in. The margin holds the Metal5 and
# TopMetal1 ring between die and core and is a whole number of sites and
# rows.
set core_margin 30.24
set site_width  0.48
set row_height  3.78
source flow/scan.tcl

if {[info exists core_utilization]} {
    set swap_area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        }
        set swap_area [expr {$swap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    set aspect [expr {[info exists core_aspect] ? $core_aspect : 1.0}]
    set side [expr {sqrt($swap_area / $core_utilization / $aspect)}]
    set core_height [expr {round($side / $row_height) * $row_height}]
    set core_width  [expr {round($aspect * $core_height / $site_width) * $site_width}]
    puts [format "outline: %.0f um2 of cells and macros at the scan swap, core %.2f x %.2f um, %.2f %%" \
              $swap_area $core_width $core_height [expr {100.0 * $swap_area / ($core_width * $core_height)}]]
} else {
    lassign $core_size core_width core_height
    set core_width  [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Tracks on Metal1 to Metal5 follow the cells' grid (0.48 um sites, rows of
# nine 0.42 um tracks), which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# The macros' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

save_stage 1_floorplan
