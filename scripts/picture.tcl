# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================
# openroad -exit scripts/picture.tcl, with DEF and PNG in the environment.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
               RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF)

set options {}
if {[info exists ::env(PICTURE_OPTIONS)]} { set options $::env(PICTURE_OPTIONS) }
foreach {option value} $options {
    gui::set_display_controls $option visible $value
}
save_image -width 2000 $::env(PNG)
