# ============================================================================
# allones.mk : release 1.1 sources and their synthesis
# ============================================================================

ALLONES_GOAL := $(.DEFAULT_GOAL)
ALLONES      := build/allones
ALLONES_JSON := $(ALLONES)/design.json
ALLONES_NETLIST := $(ALLONES)/synth/ccl.v
BENCH_FILES  := $(shell python3 -c "import json; d = json.load(open('$(DESIGN)')); print(' '.join(d['bench']['files'] + [d['model']]))")

.PHONY: allones-sources allones-synth

# Patched copies of the RTL, model and bench; the frozen files stay as they are
allones-sources: $(ALLONES_JSON)
$(ALLONES_JSON): $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard eco/allones/*.patch eco/allones/runs.json) scripts/eco_sources.py
	python3 scripts/eco_sources.py --design $(DESIGN) --patches eco/allones --out $(ALLONES)

# Synthesis of the patched RTL, the reference of the metal ECO's equivalence
allones-synth: $(ALLONES_NETLIST)
$(ALLONES_NETLIST): private RTL_FILES = $(shell python3 scripts/design_files.py $(ALLONES_JSON) files)
$(ALLONES_NETLIST): $(ALLONES_JSON) tools/synth.tcl tools/tools.mk $(FLOW_SDC) constraints/ccl_func_common.sdc
	@mkdir -p $(ALLONES)/synth
	$(call synthesize,$@,$(ALLONES)/synth/reports,$(ALLONES)/synth/stages,$(FLOW_SDC),$(ALLONES)/synth.log)

.DEFAULT_GOAL := $(ALLONES_GOAL)
