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

.DEFAULT_GOAL := $(IRQ_GOAL)
