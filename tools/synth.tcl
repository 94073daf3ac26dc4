# ============================================================================
# synth.tcl : gatesyn synthesis of ccl
# ============================================================================
# Inputs come from the environment, which tools.mk fills from design.json.

set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_FILES)
set includes  [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : ""}]
set sdc_file  $::env(SYNTH_SDC)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
set stages    $::env(SYNTH_STAGES)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)

# The standard cells come first, since the first Liberty sets the units.
# The memories are the layout's macro set, which a derivative may change.
set macros $::env(SYNTH_MACROS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wires, without it the wire load model of the
# library more than doubles the netlist.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Clock gates and latches only where the RTL places them, no scan flops
# before the swap, no delay cells before hold repair, no drive-2 reset flop
# (the platform bars it), nothing three-state or physical.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
              sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
              sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and count, so that the sign-off check
# against the RTL pairs them and the outline is sized for all of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_options {}
foreach folder $includes { lappend include_options -include $folder }

# Top parameters overridden as NAME=VALUE, none in the frozen build
set parameters [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set parameter_options {}
foreach setting $parameters { lappend parameter_options -parameter $setting }

read_rtl -top $top {*}$include_options {*}$parameter_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $stages

file mkdir $reports
report_results              > $reports/results.txt
report_cell_usage           > $reports/cells.txt
report_design_area          > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 20 > $reports/estimate.txt
write_register_record $reports/registers.txt
write_netlist $netlist
