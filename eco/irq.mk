# ============================================================================
# irq.mk : frame interrupt ECO of both revisions
# ============================================================================

IRQ_GOAL    := $(.DEFAULT_GOAL)
IRQ         := build/irq
IRQ_JSON    := $(IRQ)/design.json
IRQ_NETLIST := $(IRQ)/synth/ccl.v

.PHONY: irq-sources irq-synth

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The release 1.1 sources with the interrupt patches on top
irq-sources: $(IRQ_JSON)
$(IRQ_JSON): $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard eco/allones/* eco/irq/*) scripts/eco_sources.py
	python3 scripts/eco_sources.py --design $(DESIGN) --patches eco/allones --patches eco/irq --out $(IRQ)

# Synthesis of the patched RTL, the source of the copied cones and the
# reference of the ECO's equivalence
irq-synth: $(IRQ_NETLIST)
$(IRQ_NETLIST): private RTL_FILES = $(shell python3 scripts/design_files.py $(IRQ_JSON) files)
$(IRQ_NETLIST): $(IRQ_JSON) tools/synth.tcl tools/tools.mk $(FLOW_SDC) constraints/ccl_func_common.sdc
	@mkdir -p $(IRQ)/synth
	$(call synthesize,$@,$(IRQ)/synth/reports,$(IRQ)/synth/stages,$(FLOW_SDC),$(IRQ)/synth.log)

# ----------------------------------------------------------------------------
# ECO layouts
# ----------------------------------------------------------------------------
# Each revision's metal ECO database is copied and changed in a folder of
# its own. The cones are found against that revision's own netlist, since
# its net names differ from the other revision's.
IRQ_ECO      := build/irq_eco
IRQ_ECO_REVB := build/revb_irq_eco
IRQ_ECO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
IRQ_ECO_SCRIPTS := eco/irq_eco.tcl scripts/eco_cones.py flow/setup.tcl flow/checks.tcl scripts/merge_gds.py \
                   constraints/ccl_irq_func.sdc constraints/ccl_func_common.sdc

.PHONY: irq-eco revb-irq-eco
irq-eco:      $(IRQ_ECO)/ccl.gds
revb-irq-eco: $(IRQ_ECO_REVB)/ccl.gds

# $(call irq_eco,FOLDER,START,SDC)
define irq_eco
	@mkdir -p $(1)/logs $(1)/reports
	python3 scripts/eco_cones.py --old $(ALLONES_NETLIST) --new $(IRQ_NETLIST) --layout $(2)/ccl.v \
	    $(foreach lib,$(IRQ_ECO_LIBS),--lib $(lib)) --out $(1)/cones > $(1)/logs/cones.log 2>&1 \
	    || { tail -20 $(1)/logs/cones.log; exit 1; }
	@cat $(1)/logs/cones.log
	cp $(2)/ccl.odb $(1)/start.odb
	IRQ_ECO_CONES=$(1)/cones/cones.tcl IRQ_ECO_SDC=$(3) FLOW_BUILD=$(1) FLOW_NETLIST=$(IRQ_NETLIST) THREADS=$(THREADS) \
	    $(LAYOUT_TOOL) -exit eco/irq_eco.tcl > $(1)/logs/irq_eco.log 2>&1 || { tail -30 $(1)/logs/irq_eco.log; exit 1; }
	@grep -E "^irq_eco:" $(1)/logs/irq_eco.log
endef

$(IRQ_ECO)/ccl.gds: $(METAL_ECO)/ccl.gds $(IRQ_NETLIST) $(ALLONES_NETLIST) $(IRQ_ECO_SCRIPTS) constraints/ccl_func_125mhz.sdc
	$(call irq_eco,$(IRQ_ECO),$(METAL_ECO),constraints/ccl_func_125mhz.sdc)

$(IRQ_ECO_REVB)/ccl.gds: $(METAL_ECO_REVB)/ccl.gds $(IRQ_NETLIST) $(ALLONES_NETLIST) $(IRQ_ECO_SCRIPTS) \
                         constraints/ccl_revb_func_125mhz.sdc
	$(call irq_eco,$(IRQ_ECO_REVB),$(METAL_ECO_REVB),constraints/ccl_revb_func_125mhz.sdc)

.DEFAULT_GOAL := $(IRQ_GOAL)
