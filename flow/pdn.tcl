# ============================================================================
# pdn.tcl : power grid of ccl
# ============================================================================

set stage_input 3_pins
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails under the cells and TopMetal1 straps up the core, with a ring
# on Metal5 and TopMetal1. The TopMetal1 straps are the block's supply pins:
# the chip top joins them from its TopMetal2 straps, and the block has
# nothing on TopMetal2. Metal5 straps over the cells would stop the rails'
# via stacks to TopMetal1, and the grid generator then fails on channels it
# cannot repair, so Metal5 carries supply only over the macros and in the
# ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring    -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
                -core_offsets {4.5 4.5}
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps cross
# them and join the core's TopMetal1 straps, which pass over the macros. The
# straps stand closer than the macros' shortest supply pin (39 um), so every
# pin is crossed. TopMetal1 straps of the macro grid itself would cut those
# of the core and leave the macros cut off from the rest of the grid, which
# the grid generator only warns about.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE \
                -cells $macros
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 4_pdn
