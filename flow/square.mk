# ============================================================================
# square.mk : square derivative layout and its checks
# ============================================================================

SQUARE_GOAL := $(.DEFAULT_GOAL)
SQUARE      := build/square
SQUARE_SDC  := constraints/ccl_revb_func_125mhz.sdc
SQUARE_MAKE := $(MAKE) --no-print-directory BUILD=$(SQUARE) LAYOUT=square DESIGN=$(ALLONES_JSON) \
               FLOW_SDC=$(SQUARE_SDC)

.PHONY: square square-place check-floorplan-square check-layout-square floorplan-faults-square \
        check-clock-slew-square scan-shift-square reset-x-square equivalence-square early-square \
        early-square-125mhz square-ci-flow

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The same flow from the release 1.1 RTL, in its own folder under the
# square's settings, built and repaired against revision B's port budgets
# at 125 MHz
square: allones-sources
	$(SQUARE_MAKE) final

square-place: allones-sources
	$(SQUARE_MAKE) place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SQUARE_NETLIST := $(SQUARE)/synth/ccl.v
SQUARE_FINAL   := $(SQUARE)/final
SQUARE_ENV     := FLOW_BUILD=$(SQUARE) FLOW_NETLIST=$(SQUARE_NETLIST) FLOW_LAYOUT=square \
                  FLOW_CONSTRAINTS=$(SQUARE_SDC) THREADS=$(THREADS)

# Floorplan of the placed design, without the clock trunk
check-floorplan-square: square-place
	python3 scripts/check_floorplan.py --layout square --def $(SQUARE)/5_place.def \
	    --netlist $(SQUARE_NETLIST) --stage placed

# Floorplan, GDS and clock tree of the final layout
check-layout-square: square
	python3 scripts/check_floorplan.py --layout square --def $(SQUARE_FINAL)/ccl.def --netlist $(SQUARE_NETLIST)
	klayout -zz -r scripts/check_gds.py -rd gds=$(SQUARE_FINAL)/ccl.gds -rd top=ccl
	$(SQUARE_ENV) STAGE=8_eco $(LAYOUT_TOOL) -exit scripts/check_clock.tcl > $(SQUARE)/logs/check_clock.log 2>&1 \
	    || { grep -E "^FAIL" $(SQUARE)/logs/check_clock.log; tail -5 $(SQUARE)/logs/check_clock.log; exit 1; }
	@grep -E "^(clk|hclk|FAIL|check_clock)" $(SQUARE)/logs/check_clock.log

# Each rule of the square's floorplan check on an edited copy of its DEF
floorplan-faults-square: square
	python3 scripts/floorplan_faults.py --layout square --def $(SQUARE_FINAL)/ccl.def --netlist $(SQUARE_NETLIST) \
	    --out build/checks/floorplan_faults_square --check

check-clock-slew-square: square
	@for mode in func shift; do \
	    log=$(SQUARE)/logs/check_clock_slew_$$mode.log; \
	    $(SQUARE_ENV) STAGE=8_eco MODE=$$mode MODE_SDC=constraints/ccl_revb_func.sdc \
	        $(LAYOUT_TOOL) -exit scripts/check_clock_slew.tcl > $$log 2>&1 || { grep -E "^FAIL" $$log; tail -5 $$log; exit 1; }; \
	    grep -E "^(func|shift)" $$log | sed "s|^|$(SQUARE) |"; \
	done

# Scan shift and four-state reset of the final netlist, under a name of its own.
# The link holds an absolute path, since build/ may itself be a link.
scan-shift-square: square
	@mkdir -p build/checks
	ln -sfn $(abspath $(SQUARE_FINAL)/ccl.v) build/checks/ccl_square.v
	scripts/check_scan_shift.sh build/checks/ccl_square.v $(SQUARE)/logs/5_place.log

reset-x-square: square
	@mkdir -p build/checks
	ln -sfn $(abspath $(SQUARE_FINAL)/ccl.v) build/checks/ccl_square.v
	DESIGN_JSON=$(ALLONES_JSON) scripts/check_reset_x.sh build/checks/ccl_square.v

# The placed and final netlists against the release 1.1 RTL, with scan held off
equivalence-square: private RTL_FILES = $(shell python3 scripts/design_files.py $(ALLONES_JSON) files)
equivalence-square: square
	$(call equivalence,$(SQUARE)/5_place.v,$(SQUARE)/equivalence_placed,$(SQUARE)/logs/equivalence_placed.log)
	@tail -3 $(SQUARE)/logs/equivalence_placed.log
	$(call equivalence,$(SQUARE_FINAL)/ccl.v,$(SQUARE)/equivalence,$(SQUARE)/logs/equivalence.log)
	@tail -3 $(SQUARE)/logs/equivalence.log

# Sign-off's early checks on the placed DEF, at both grades
early-square: square-place
	@mkdir -p $(SQUARE)/logs
	signoff run signoff/ccl_square.toml --early $(SQUARE)/5_place.def --out $(SQUARE)/early \
	    > $(SQUARE)/logs/early.log 2>&1 || { tail -40 $(SQUARE)/logs/early.log; exit 1; }
	@tail -3 $(SQUARE)/logs/early.log

early-square-125mhz: square-place
	@mkdir -p $(SQUARE)/logs
	signoff run signoff/ccl_square_125mhz.toml --early $(SQUARE)/5_place.def --out $(SQUARE)/early_125mhz \
	    > $(SQUARE)/logs/early_125mhz.log 2>&1 || { tail -40 $(SQUARE)/logs/early_125mhz.log; exit 1; }
	@tail -3 $(SQUARE)/logs/early_125mhz.log

# The square's flow through global placement, for continuous integration
SQUARE_FLOW_STEPS := check-floorplan-square early-square early-square-125mhz
square-ci-flow: $(SQUARE_FLOW_STEPS)

.DEFAULT_GOAL := $(SQUARE_GOAL)
