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
                     scripts/metal_eco_faults.py \
                     flow/setup.tcl flow/checks.tcl scripts/merge_gds.py

.PHONY: equivalence-base-allones metal-eco revb-metal-eco check-metal-eco check-revb-metal-eco equivalence-metal-eco \
        equivalence-revb-metal-eco

metal-eco:      $(METAL_ECO)/ccl.gds
revb-metal-eco: $(METAL_ECO_REVB)/ccl.gds

# Each ECO starts from a copy of its base database and writes into its own
# folder. The base DEF is the reference of the comparison at the end. The
# router leaves a spacing fault at some spare gates' pins, and where such a
# gate lies depends on the base: on the bases of run 014 the AND2 of four
# different clusters took a fault at its B pin. An attempt that ends with
# routing or antenna faults names the gates at them
# (scripts/metal_eco_faults.py), and the next attempt on the same base
# leaves those out, eight attempts at most; the report lists them. Any other
# failure stops at once.
# $(call metal_eco_attempts,FOLDER,BASE,SDC)
define metal_eco_attempts
	@mkdir -p $(1)/logs
	@rm -f $(1)/metal_eco_avoid_found.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	    cp $(2)/ccl.odb $(1)/start.odb; \
	    echo "metal ECO in $(1), attempt $$attempt"; \
	    if METAL_ECO_BASE_DEF=$(2)/ccl.def METAL_ECO_SDC=$(3) FLOW_BUILD=$(1) FLOW_NETLIST=$(NETLIST) \
	           THREADS=$(THREADS) $(LAYOUT_TOOL) -exit eco/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1; then \
	        exit 0; \
	    fi; \
	    cp $(1)/logs/metal_eco.log $(1)/logs/metal_eco_attempt_$$attempt.log; \
	    grep -E "^Error" $(1)/logs/metal_eco.log; \
	    python3 scripts/metal_eco_faults.py $(1) > $(1)/faults.txt || { tail -20 $(1)/logs/metal_eco.log; exit 1; }; \
	    cat $(1)/faults.txt; cat $(1)/faults.txt >> $(1)/metal_eco_avoid_found.txt; \
	done; \
	tail -20 $(1)/logs/metal_eco.log; exit 1
endef
$(METAL_ECO)/ccl.gds: private BUILD := $(METAL_ECO)
$(METAL_ECO)/ccl.gds: $(METAL_ECO_START)/ccl.gds $(METAL_ECO_SCRIPTS) constraints/ccl_func_125mhz.sdc constraints/ccl_func_common.sdc
	$(call metal_eco_attempts,$(METAL_ECO),$(METAL_ECO_START),constraints/ccl_func_125mhz.sdc)

$(METAL_ECO_REVB)/ccl.gds: private BUILD := $(METAL_ECO_REVB)
$(METAL_ECO_REVB)/ccl.gds: $(METAL_ECO_REVB_START)/ccl.gds $(METAL_ECO_SCRIPTS) constraints/ccl_revb_func_125mhz.sdc constraints/ccl_func_common.sdc
	$(call metal_eco_attempts,$(METAL_ECO_REVB),$(METAL_ECO_REVB_START),constraints/ccl_revb_func_125mhz.sdc)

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
