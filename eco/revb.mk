# ============================================================================
# revb.mk : revision B ECO and its sign-off
# ============================================================================

# The default goal stays the including file's own.
REVB_GOAL  := $(.DEFAULT_GOAL)
REVB       := build/revb
REVB_START := $(BUILD)/final

.PHONY: revb revb-signoff equivalence-revb

revb: $(REVB)/ccl.gds

# The ECO starts from a copy of the routed revision A database, and the
# layout stage writes into the revision B folder.
$(REVB)/ccl.gds: private BUILD := $(REVB)
$(REVB)/ccl.gds: $(REVB_START)/ccl.gds eco/revb.tcl constraints/ccl_revb_func_125mhz.sdc constraints/ccl_func_common.sdc \
                 flow/setup.tcl flow/checks.tcl scripts/merge_gds.py
	@mkdir -p $(REVB)/logs
	cp $(REVB_START)/ccl.odb $(REVB)/start.odb
	$(call layout,eco/revb.tcl,$(REVB)/logs/revb.log)

# The revision B netlist against the frozen RTL, with scan held off
equivalence-revb: $(REVB)/ccl.gds
	$(call equivalence,$(REVB)/ccl.v,$(REVB)/equivalence,$(REVB)/logs/equivalence.log)
	@tail -3 $(REVB)/logs/equivalence.log

revb-signoff: revb
	signoff run signoff/ccl_revb.toml

.DEFAULT_GOAL := $(REVB_GOAL)
