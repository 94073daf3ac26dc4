# ============================================================================
# irq_checks.mk : own checks of the interrupt ECO layouts
# ============================================================================

IRQ_CHECKS_GOAL := $(.DEFAULT_GOAL)

# ECO layouts and the metal ECO layouts they start from
IRQ_ECO_A   ?= build/irq_eco
IRQ_ECO_B   ?= build/revb_irq_eco
IRQ_START_A ?= $(METAL_ECO)
IRQ_START_B ?= $(METAL_ECO_REVB)
IRQ_BENCH   := tests/reset/ccl_irq_reset_x_tb.sv

.PHONY: check-layout-irq-eco check-layout-revb-irq-eco floorplan-faults-irq-eco floorplan-faults-revb-irq-eco \
        check-clock-slew-irq-eco check-clock-slew-revb-irq-eco scan-shift-irq-eco scan-shift-revb-irq-eco \
        reset-x-irq-eco reset-x-revb-irq-eco equivalence-irq-eco equivalence-revb-irq-eco

# ----------------------------------------------------------------------------
# Floorplan, GDS and clock tree
# ----------------------------------------------------------------------------
# The clock check falls back to placement estimates without a SPEF, so a
# missing ccl.spef stops it here instead.
# $(call irq_layout,FOLDER,START,LABEL_SIDE,SDC)
define irq_layout
	python3 scripts/check_floorplan.py --def $(1)/ccl.def --netlist $(NETLIST) --label-side $(3) \
	    --irq --start $(2)/ccl.def
	klayout -zz -r scripts/check_gds.py -rd gds=$(1)/ccl.gds -rd top=ccl
	@test -f $(1)/ccl.spef || { echo "FAIL no $(1)/ccl.spef for the clock check"; exit 1; }
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_CONSTRAINTS=$(4) STAGE=ccl THREADS=$(THREADS) \
	    $(LAYOUT_TOOL) -exit scripts/check_clock.tcl > $(1)/logs/check_clock.log 2>&1 \
	    || { grep -E "^FAIL" $(1)/logs/check_clock.log; tail -5 $(1)/logs/check_clock.log; exit 1; }
	@grep -E "^(clk|hclk|FAIL|check_clock)" $(1)/logs/check_clock.log
endef

check-layout-irq-eco: $(IRQ_ECO_A)/ccl.gds
	$(call irq_layout,$(IRQ_ECO_A),$(IRQ_START_A),east,constraints/ccl_func_125mhz.sdc)

check-layout-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds
	$(call irq_layout,$(IRQ_ECO_B),$(IRQ_START_B),north,constraints/ccl_revb_func_125mhz.sdc)

# The irq pin and spare cluster rules on edited copies of the ECO's DEF
floorplan-faults-irq-eco: $(IRQ_ECO_A)/ccl.gds
	python3 scripts/floorplan_faults.py --def $(IRQ_ECO_A)/ccl.def --netlist $(NETLIST) --label-side east \
	    --irq $(IRQ_START_A)/ccl.def --out build/checks/floorplan_faults_irq_eco --check

floorplan-faults-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds
	python3 scripts/floorplan_faults.py --def $(IRQ_ECO_B)/ccl.def --netlist $(NETLIST) --label-side north \
	    --irq $(IRQ_START_B)/ccl.def --out build/checks/floorplan_faults_revb_irq_eco --check

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# $(call irq_clock_slew,FOLDER,FUNC_SDC)
define irq_clock_slew
	@mkdir -p $(1)/logs
	@for mode in func shift; do \
	    log=$(1)/logs/check_clock_slew_$$mode.log; \
	    FLOW_BUILD=$(1) STAGE=ccl MODE=$$mode MODE_SDC=$(2) THREADS=$(THREADS) \
	        $(LAYOUT_TOOL) -exit scripts/check_clock_slew.tcl > $$log 2>&1 || { grep -E "^FAIL" $$log; tail -5 $$log; exit 1; }; \
	    grep -E "^(func|shift)" $$log | sed "s|^|$(1) |"; \
	done
endef

check-clock-slew-irq-eco: $(IRQ_ECO_A)/ccl.gds
	$(call irq_clock_slew,$(IRQ_ECO_A),constraints/ccl_func.sdc)

check-clock-slew-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds
	$(call irq_clock_slew,$(IRQ_ECO_B),constraints/ccl_revb_func.sdc)

# ----------------------------------------------------------------------------
# Scan shift and four-state reset
# ----------------------------------------------------------------------------
# Each netlist runs under a name of its own. The link holds an absolute
# path, since build/ may itself be a link. Chain 7's length comes from the
# chain report that the ECO writes.
scan-shift-irq-eco: $(IRQ_ECO_A)/ccl.gds
	@mkdir -p build/checks
	ln -sfn $(abspath $(IRQ_ECO_A)/ccl.v) build/checks/ccl_irq_eco.v
	scripts/check_scan_shift.sh build/checks/ccl_irq_eco.v $(IRQ_ECO_A)/reports/chains.log

scan-shift-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds
	@mkdir -p build/checks
	ln -sfn $(abspath $(IRQ_ECO_B)/ccl.v) build/checks/ccl_revb_irq_eco.v
	scripts/check_scan_shift.sh build/checks/ccl_revb_irq_eco.v $(IRQ_ECO_B)/reports/chains.log

reset-x-irq-eco: $(IRQ_ECO_A)/ccl.gds $(IRQ_JSON)
	@mkdir -p build/checks
	ln -sfn $(abspath $(IRQ_ECO_A)/ccl.v) build/checks/ccl_irq_eco.v
	RESET_BENCH=$(IRQ_BENCH) DESIGN_JSON=$(IRQ_JSON) scripts/check_reset_x.sh build/checks/ccl_irq_eco.v

reset-x-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds $(IRQ_JSON)
	@mkdir -p build/checks
	ln -sfn $(abspath $(IRQ_ECO_B)/ccl.v) build/checks/ccl_revb_irq_eco.v
	RESET_BENCH=$(IRQ_BENCH) DESIGN_JSON=$(IRQ_JSON) scripts/check_reset_x.sh build/checks/ccl_revb_irq_eco.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The final netlists against the interrupt RTL, with scan held off
equivalence-irq-eco equivalence-revb-irq-eco: \
    private RTL_FILES = $(shell python3 scripts/design_files.py $(IRQ_JSON) files)
equivalence-irq-eco: $(IRQ_ECO_A)/ccl.gds $(IRQ_JSON)
	@mkdir -p $(IRQ_ECO_A)/logs
	$(call equivalence,$(IRQ_ECO_A)/ccl.v,$(IRQ_ECO_A)/equivalence,$(IRQ_ECO_A)/logs/equivalence.log)
	@tail -3 $(IRQ_ECO_A)/logs/equivalence.log

equivalence-revb-irq-eco: $(IRQ_ECO_B)/ccl.gds $(IRQ_JSON)
	@mkdir -p $(IRQ_ECO_B)/logs
	$(call equivalence,$(IRQ_ECO_B)/ccl.v,$(IRQ_ECO_B)/equivalence,$(IRQ_ECO_B)/logs/equivalence.log)
	@tail -3 $(IRQ_ECO_B)/logs/equivalence.log

.DEFAULT_GOAL := $(IRQ_CHECKS_GOAL)
