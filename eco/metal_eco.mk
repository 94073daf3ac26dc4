# ============================================================================
# metal_eco.mk : metal-only ECO of both revisions on spare gates
# ============================================================================

# The default goal stays the including file's own.
METAL_ECO_GOAL := $(.DEFAULT_GOAL)
METAL_ECO      := build/metal_eco
METAL_ECO_REVB := build/revb_metal_eco

# GDS layers that the change may touch: Metal1, Via1, Metal2, Via2, Metal3
METAL_ECO_MASKS := 8/0 19/0 10/0 29/0 30/0

# Routed bases, each with its DEF beside the database
METAL_ECO_START      ?= build/flow/final
METAL_ECO_REVB_START ?= build/revb

METAL_ECO_SCRIPTS := eco/metal_eco.tcl eco/metal_eco_avoid.txt eco/metal_route.tcl scripts/def_wires.py scripts/check_metal_eco.py \
                     flow/setup.tcl flow/checks.tcl scripts/merge_gds.py

.PHONY: equivalence-base-allones metal-eco revb-metal-eco check-metal-eco check-revb-metal-eco equivalence-metal-eco \
        equivalence-revb-metal-eco

metal-eco:      $(METAL_ECO)/ccl.gds
revb-metal-eco: $(METAL_ECO_REVB)/ccl.gds

# Each ECO starts from a copy of its base database and writes into its own
# folder. The base DEF is the reference of the comparison at the end.
$(METAL_ECO)/ccl.gds: private BUILD := $(METAL_ECO)
$(METAL_ECO)/ccl.gds: $(METAL_ECO_START)/ccl.gds $(METAL_ECO_SCRIPTS) constraints/ccl_func_125mhz.sdc constraints/ccl_func_common.sdc
	@mkdir -p $(METAL_ECO)/logs
	cp $(METAL_ECO_START)/ccl.odb $(METAL_ECO)/start.odb
	METAL_ECO_BASE_DEF=$(METAL_ECO_START)/ccl.def METAL_ECO_SDC=constraints/ccl_func_125mhz.sdc \
	    $(call layout,eco/metal_eco.tcl,$(METAL_ECO)/logs/metal_eco.log)

$(METAL_ECO_REVB)/ccl.gds: private BUILD := $(METAL_ECO_REVB)
$(METAL_ECO_REVB)/ccl.gds: $(METAL_ECO_REVB_START)/ccl.gds $(METAL_ECO_SCRIPTS) constraints/ccl_revb_func_125mhz.sdc constraints/ccl_func_common.sdc
	@mkdir -p $(METAL_ECO_REVB)/logs
	cp $(METAL_ECO_REVB_START)/ccl.odb $(METAL_ECO_REVB)/start.odb
	METAL_ECO_BASE_DEF=$(METAL_ECO_REVB_START)/ccl.def METAL_ECO_SDC=constraints/ccl_revb_func_125mhz.sdc \
	    $(call layout,eco/metal_eco.tcl,$(METAL_ECO_REVB)/logs/metal_eco.log)

# Each ECO's DEF against its base: cells, pins, special nets and every net
# outside the changed set as they were, changed wiring on Metal1 to Metal3
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
check-metal-eco: $(METAL_ECO)/ccl.gds
	python3 scripts/check_metal_eco.py --lef $(TECH_LEF) --base $(METAL_ECO_START)/ccl.def \
	    --eco $(METAL_ECO)/ccl.def --changed $(METAL_ECO)/metal_eco_nets.txt --spliced $(METAL_ECO)/spliced.def \
	    --clock-list $(METAL_ECO)/reports/clock_nets.txt
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(METAL_ECO_START)/ccl.gds $(METAL_ECO)/ccl.gds --allow $(METAL_ECO_MASKS)

check-revb-metal-eco: $(METAL_ECO_REVB)/ccl.gds
	python3 scripts/check_metal_eco.py --lef $(TECH_LEF) --base $(METAL_ECO_REVB_START)/ccl.def \
	    --eco $(METAL_ECO_REVB)/ccl.def --changed $(METAL_ECO_REVB)/metal_eco_nets.txt \
	    --spliced $(METAL_ECO_REVB)/spliced.def --clock-list $(METAL_ECO_REVB)/reports/clock_nets.txt
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(METAL_ECO_REVB_START)/ccl.gds $(METAL_ECO_REVB)/ccl.gds --allow $(METAL_ECO_MASKS)

# The ECO netlists against the RTL of the checkout, with scan held off
equivalence-metal-eco equivalence-revb-metal-eco equivalence-base-allones: \
    private RTL_FILES = $(shell python3 scripts/design_files.py $(ALLONES_JSON) files)
equivalence-metal-eco: $(METAL_ECO)/ccl.gds $(ALLONES_JSON)
	$(call equivalence,$(METAL_ECO)/ccl.v,$(METAL_ECO)/equivalence,$(METAL_ECO)/logs/equivalence.log)
	@tail -3 $(METAL_ECO)/logs/equivalence.log

equivalence-revb-metal-eco: $(METAL_ECO_REVB)/ccl.gds $(ALLONES_JSON)
	$(call equivalence,$(METAL_ECO_REVB)/ccl.v,$(METAL_ECO_REVB)/equivalence,$(METAL_ECO_REVB)/logs/equivalence.log)
	@tail -3 $(METAL_ECO_REVB)/logs/equivalence.log

# The base netlist against the release 1.1 RTL, which must differ: run once
# to show that the equivalence check sees the change of function
equivalence-base-allones: $(BUILD)/final/ccl.gds $(ALLONES_JSON)
	-$(call equivalence,$(BUILD)/final/ccl.v,build/checks/base_allones,build/checks/base_allones.log)
	@grep -h "Verdict" build/checks/base_allones.log

.DEFAULT_GOAL := $(METAL_ECO_GOAL)
