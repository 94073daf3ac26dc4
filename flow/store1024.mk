# ============================================================================
# store1024.mk : 1024-word label store derivative and its checks
# ============================================================================

STORE1024_GOAL := $(.DEFAULT_GOAL)
STORE1024      := build/store1024
STORE1024_JSON := $(STORE1024)/design.json
STORE1024_SDC  := constraints/ccl_store1024_func_125mhz.sdc
STORE1024_MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
STORE1024_MAKE := $(MAKE) --no-print-directory BUILD=$(STORE1024) LAYOUT=store1024 DESIGN=$(STORE1024_JSON) \
                  FLOW_SDC=$(STORE1024_SDC) MACROS="$(STORE1024_MACROS)"

.PHONY: store1024-sources store1024 store1024-synth store1024-place check-layout-store1024 check-clock-slew-store1024 \
        scan-shift-store1024 reset-x-store1024 equivalence-store1024-placed equivalence-store1024 \
        early-store1024 early-store1024-125mhz store1024-ci-flow

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The release 1.1 sources with the label store on three 1024-word banks
store1024-sources: $(STORE1024_JSON)
$(STORE1024_JSON): $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(wildcard eco/allones/* eco/store1024/*) scripts/eco_sources.py
	python3 scripts/eco_sources.py --design $(DESIGN) --patches eco/allones --patches eco/store1024 --out $(STORE1024)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The same flow in its own folder under the derivative's settings, built
# and repaired at 125 MHz
store1024: store1024-sources
	$(STORE1024_MAKE) final

store1024-synth: store1024-sources
	$(STORE1024_MAKE) synth

store1024-place: store1024-sources
	$(STORE1024_MAKE) place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
STORE1024_NETLIST := $(STORE1024)/synth/ccl.v
STORE1024_FINAL   := $(STORE1024)/final
STORE1024_ENV     := FLOW_BUILD=$(STORE1024) FLOW_NETLIST=$(STORE1024_NETLIST) FLOW_LAYOUT=store1024 \
                     FLOW_CONSTRAINTS=$(STORE1024_SDC) THREADS=$(THREADS)

# Floorplan, GDS and clock tree of the final layout
check-layout-store1024: store1024
	python3 scripts/check_floorplan.py --layout store1024 --def $(STORE1024_FINAL)/ccl.def --netlist $(STORE1024_NETLIST)
	klayout -zz -r scripts/check_gds.py -rd gds=$(STORE1024_FINAL)/ccl.gds -rd top=ccl
	$(STORE1024_ENV) STAGE=8_eco $(LAYOUT_TOOL) -exit scripts/check_clock.tcl > $(STORE1024)/logs/check_clock.log 2>&1 \
	    || { grep -E "^FAIL" $(STORE1024)/logs/check_clock.log; tail -5 $(STORE1024)/logs/check_clock.log; exit 1; }
	@grep -E "^(clk|hclk|FAIL|check_clock)" $(STORE1024)/logs/check_clock.log

check-clock-slew-store1024: store1024
	@for mode in func shift; do \
	    log=$(STORE1024)/logs/check_clock_slew_$$mode.log; \
	    $(STORE1024_ENV) STAGE=8_eco MODE=$$mode MODE_SDC=constraints/ccl_store1024_func.sdc \
	        $(LAYOUT_TOOL) -exit scripts/check_clock_slew.tcl > $$log 2>&1 || { grep -E "^FAIL" $$log; tail -5 $$log; exit 1; }; \
	    grep -E "^(func|shift)" $$log | sed "s|^|$(STORE1024) |"; \
	done

# Scan shift and four-state reset of the final netlist, under a name of its
# own, linked by its absolute path since build/ may itself be a link
scan-shift-store1024: store1024
	@mkdir -p build/checks
	ln -sfn $(abspath $(STORE1024_FINAL)/ccl.v) build/checks/ccl_store1024.v
	scripts/check_scan_shift.sh build/checks/ccl_store1024.v $(STORE1024)/logs/5_place.log

reset-x-store1024: store1024
	@mkdir -p build/checks
	ln -sfn $(abspath $(STORE1024_FINAL)/ccl.v) build/checks/ccl_store1024.v
	DESIGN_JSON=$(STORE1024_JSON) scripts/check_reset_x.sh build/checks/ccl_store1024.v

# The placed and final netlists against the derivative's RTL, with scan held off
equivalence-store1024-placed: private RTL_FILES = $(shell python3 scripts/design_files.py $(STORE1024_JSON) files)
equivalence-store1024-placed: store1024-place
	$(call equivalence,$(STORE1024)/5_place.v,$(STORE1024)/equivalence_placed,$(STORE1024)/logs/equivalence_placed.log)
	@tail -3 $(STORE1024)/logs/equivalence_placed.log

equivalence-store1024: private RTL_FILES = $(shell python3 scripts/design_files.py $(STORE1024_JSON) files)
equivalence-store1024: store1024 equivalence-store1024-placed
	$(call equivalence,$(STORE1024_FINAL)/ccl.v,$(STORE1024)/equivalence,$(STORE1024)/logs/equivalence.log)
	@tail -3 $(STORE1024)/logs/equivalence.log

# Sign-off's early checks on the placed DEF, at both grades
early-store1024: store1024-place
	@mkdir -p $(STORE1024)/logs
	signoff run signoff/ccl_store1024.toml --early $(STORE1024)/5_place.def --out $(STORE1024)/early \
	    > $(STORE1024)/logs/early.log 2>&1 || { tail -40 $(STORE1024)/logs/early.log; exit 1; }
	@tail -3 $(STORE1024)/logs/early.log

early-store1024-125mhz: store1024-place
	@mkdir -p $(STORE1024)/logs
	signoff run signoff/ccl_store1024_125mhz.toml --early $(STORE1024)/5_place.def --out $(STORE1024)/early_125mhz \
	    > $(STORE1024)/logs/early_125mhz.log 2>&1 || { tail -40 $(STORE1024)/logs/early_125mhz.log; exit 1; }
	@tail -3 $(STORE1024)/logs/early_125mhz.log

# The derivative's flow through global placement, for continuous integration
STORE1024_FLOW_STEPS := check-floorplan-store1024 equivalence-store1024-placed early-store1024 early-store1024-125mhz
store1024-ci-flow: $(STORE1024_FLOW_STEPS)

include flow/store1024_checks.mk
include tests/store1024/store1024_bench.mk

.DEFAULT_GOAL := $(STORE1024_GOAL)
