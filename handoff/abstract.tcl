# ============================================================================
# abstract.tcl : abstract LEF and extracted parasitics of a level
# ============================================================================
# FLOW_BUILD names the level's layout folder, which holds ccl.odb.

set stage_input ccl
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the block uses is closed over the whole die, so the top
# can cross it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted in the session that the flow's stages set up, since the result
# then equals the flow's own SPEF. The corner copies are scaled outside.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
