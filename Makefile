# ============================================================================
# Makefile : synthesis and layout of ccl
# ============================================================================

THREADS ?= 8
DESIGN  ?= design.json
MACROS  ?= RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
BUILD   := build/flow
LAYOUT  ?= base
export FLOW_LAYOUT := $(LAYOUT)
TOP     := $(shell python3 scripts/design_files.py $(DESIGN) top)
RTL_FILES    := $(shell python3 scripts/design_files.py $(DESIGN) files)
RTL_INCLUDES := $(shell python3 scripts/design_files.py $(DESIGN) inc)
NETLIST := $(BUILD)/synth/ccl.v
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
EARLY   := $(BUILD)/early

# A stage that fails leaves no output that make would take for done.
.DELETE_ON_ERROR:

include tools/tools.mk
include eco/revb.mk
include eco/allones.mk
include eco/metal_eco.mk
include eco/irq.mk
include eco/irq_checks.mk
include tests/irq/irq_bench.mk
include handoff/handoff.mk
include flow/square.mk
include flow/store1024.mk

.PHONY: all synth floorplan place cts route eco final ci-flow ci check-floorplan check-layout floorplan-faults \
        equivalence early early-125mhz signoff check-clock-slew power-summary picture floorplan-picture eco-picture spare-map bench bench-allones bench-srams bench-store mult6 density scan-shift reset-x FORCE
all: final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@python3 scripts/stamp.py $@ $(filter-out FORCE,$^) value="threads=$(THREADS)" value="layout=$(LAYOUT)"

FLOW_SDC    ?= constraints/ccl_func_125mhz.sdc
export FLOW_CONSTRAINTS := $(FLOW_SDC)
FLOW_COMMON := flow/setup.tcl flow/layouts/$(LAYOUT).tcl $(FLOW_SDC) constraints/ccl_func_common.sdc

$(STAMPS)/synth.sum:     $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) constraints/ccl_func_common.sdc
$(STAMPS)/floorplan.sum: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl
$(STAMPS)/macros.sum:    $(BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl flow/channel.tcl flow/ties.tcl
$(STAMPS)/pins.sum:      $(BUILD)/2_macros.odb $(FLOW_COMMON) flow/pins.tcl
$(STAMPS)/pdn.sum:       $(BUILD)/3_pins.odb $(FLOW_COMMON) flow/pdn.tcl
$(STAMPS)/place.sum:     $(BUILD)/4_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/anchors.tcl flow/spares.tcl flow/ties.tcl flow/trunk.tcl flow/scan_enable.tcl flow/scan.tcl flow/channel.tcl flow/checks.tcl
$(STAMPS)/cts.sum:       $(BUILD)/5_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock.tcl flow/trunk.tcl flow/scan_enable.tcl flow/channel.tcl flow/checks.tcl
$(STAMPS)/route.sum:     $(BUILD)/6_cts.odb $(FLOW_COMMON) flow/route.tcl flow/channel.tcl flow/checks.tcl
$(STAMPS)/eco.sum:       $(BUILD)/7_route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock.tcl flow/channel.tcl flow/checks.tcl
$(STAMPS)/final.sum:     $(BUILD)/8_eco.odb $(FLOW_COMMON) flow/finish.tcl flow/checks.tcl scripts/merge_gds.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$@,$(BUILD)/synth/reports,$(BUILD)/synth/stages,$(FLOW_SDC),$(LOGS)/synth.log)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/4_pdn.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
route:     $(BUILD)/7_route.odb
eco:       $(BUILD)/8_eco.odb
final:     $(BUILD)/final/ccl.gds

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)
$(BUILD)/2_macros.odb: $(STAMPS)/macros.sum
	$(call layout,flow/macros.tcl,$(LOGS)/2_macros.log)
$(BUILD)/3_pins.odb: $(STAMPS)/pins.sum
	$(call layout,flow/pins.tcl,$(LOGS)/3_pins.log)
$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,flow/pdn.tcl,$(LOGS)/4_pdn.log)
$(BUILD)/5_place.odb: $(STAMPS)/place.sum
	$(call layout,flow/place.tcl,$(LOGS)/5_place.log)
$(BUILD)/6_cts.odb: $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl,$(LOGS)/6_cts.log)
$(BUILD)/7_route.odb: $(STAMPS)/route.sum
	$(call layout,flow/route.tcl,$(LOGS)/7_route.log)
$(BUILD)/8_eco.odb: $(STAMPS)/eco.sum
	$(call layout,flow/eco.tcl,$(LOGS)/8_eco.log)
$(BUILD)/final/ccl.gds: $(STAMPS)/final.sum
	@mkdir -p $(BUILD)/final
	$(call layout,flow/finish.tcl,$(LOGS)/9_final.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The placed DEF has no clock tree yet, so its check leaves out the clock trunk.
check-floorplan: $(BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --netlist $(NETLIST) --stage placed

# Each rule of the trunk, scan enable and SRAM tie groups on an edited copy
# of the final DEF. A fault that the DEF cannot host fails the target.
FLOORPLAN_FAULTS := build/checks/floorplan_faults
floorplan-faults: $(BUILD)/final/ccl.gds
	python3 scripts/floorplan_faults.py --def $(BUILD)/final/ccl.def --netlist $(NETLIST) \
	    --out $(FLOORPLAN_FAULTS) --check

check-layout: $(BUILD)/final/ccl.gds
	python3 scripts/check_floorplan.py --def $(BUILD)/final/ccl.def --netlist $(NETLIST)
	klayout -zz -r scripts/check_gds.py -rd gds=$(BUILD)/final/ccl.gds -rd top=ccl
	STAGE=8_eco $(call layout,scripts/check_clock.tcl,$(LOGS)/check_clock.log)
	@grep -E "^(clk|hclk|FAIL|check_clock)" $(LOGS)/check_clock.log

# The clock check on the layouts that keep revision A's tree: revision B and
# both metal ECOs, each with its own SPEF and functional SDC
# $(call clock_check,FOLDER,SDC)
define clock_check
	@test -f $(1)/ccl.spef || { echo "FAIL no $(1)/ccl.spef for the clock check"; exit 1; }
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) FLOW_CONSTRAINTS=$(2) STAGE=ccl THREADS=$(THREADS) \
	    $(LAYOUT_TOOL) -exit scripts/check_clock.tcl > $(1)/logs/check_clock.log 2>&1 \
	    || { grep -E "^FAIL" $(1)/logs/check_clock.log; tail -5 $(1)/logs/check_clock.log; exit 1; }
	@grep -E "^(clk|hclk|FAIL|check_clock)" $(1)/logs/check_clock.log
endef

.PHONY: check-clock-revisions
check-clock-revisions: $(REVB)/ccl.gds build/metal_eco/ccl.gds build/revb_metal_eco/ccl.gds
	@failed=0; \
	$(MAKE) --no-print-directory check-clock-revb || failed=1; \
	$(MAKE) --no-print-directory check-clock-metal-eco || failed=1; \
	$(MAKE) --no-print-directory check-clock-revb-metal-eco || failed=1; \
	test $$failed -eq 0
check-clock-revb:
	$(call clock_check,$(REVB),constraints/ccl_revb_func_125mhz.sdc)
check-clock-metal-eco:
	$(call clock_check,build/metal_eco,constraints/ccl_func_125mhz.sdc)
check-clock-revb-metal-eco:
	$(call clock_check,build/revb_metal_eco,constraints/ccl_revb_func_125mhz.sdc)

# Slew at every clock tree pin of the four final layouts, at every corner in
# both modes
SLEW_LEVELS := $(BUILD):8_eco:constraints/ccl_func.sdc $(REVB):ccl:constraints/ccl_revb_func.sdc \
               build/metal_eco:ccl:constraints/ccl_func.sdc build/revb_metal_eco:ccl:constraints/ccl_revb_func.sdc
check-clock-slew: $(BUILD)/final/ccl.gds $(REVB)/ccl.gds build/metal_eco/ccl.gds build/revb_metal_eco/ccl.gds
	@for level in $(SLEW_LEVELS); do \
	    folder=$${level%%:*}; rest=$${level#*:}; stage=$${rest%%:*}; sdc=$${rest#*:}; \
	    for mode in func shift; do \
	        log=$$folder/logs/check_clock_slew_$$mode.log; mkdir -p $$folder/logs; \
	        FLOW_BUILD=$$folder STAGE=$$stage MODE=$$mode MODE_SDC=$$sdc THREADS=$(THREADS) \
	            $(LAYOUT_TOOL) -exit scripts/check_clock_slew.tcl > $$log 2>&1 || { grep -E "^FAIL" $$log; tail -5 $$log; exit 1; }; \
	        grep -E "^(func|shift)" $$log | sed "s|^|$$folder |"; \
	    done; \
	done

equivalence: $(BUILD)/5_place.odb
	$(call equivalence,$(BUILD)/5_place.v,$(BUILD)/equivalence,$(LOGS)/equivalence.log)

early: $(BUILD)/5_place.odb
	signoff run signoff/ccl.toml --early $(BUILD)/5_place.def --out $(EARLY) > $(LOGS)/early.log 2>&1 \
	    || { tail -40 $(LOGS)/early.log; exit 1; }
	@tail -3 $(LOGS)/early.log

# The same placement against the 125 MHz grade's constraints and limits
EARLY_125MHZ := $(BUILD)/early_125mhz
early-125mhz: $(BUILD)/5_place.odb
	signoff run signoff/ccl_125mhz.toml --early $(BUILD)/5_place.def --out $(EARLY_125MHZ) \
	    > $(LOGS)/early_125mhz.log 2>&1 || { tail -40 $(LOGS)/early_125mhz.log; exit 1; }
	@tail -3 $(LOGS)/early_125mhz.log

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/5_place.def PNG=$(BUILD)/5_place.png \
	    openroad -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# README pictures of both revisions and the two derivatives, and their
# placement by unit
FLOORPLAN_DEF      ?= $(BUILD)/final/ccl.def
FLOORPLAN_REVB_DEF ?= $(REVB)/ccl.def
FLOORPLAN_SQUARE_DEF ?= $(SQUARE)/final/ccl.def
FLOORPLAN_STORE1024_DEF ?= $(STORE1024)/final/ccl.def
FLOORPLAN_INPUTS   ?= $(BUILD)/final/ccl.gds $(REVB)/ccl.gds square store1024
PYTHON_EXE         ?= python3
floorplan-picture: $(FLOORPLAN_INPUTS)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --png doc/ccl_layout.png \
	    --title "revision A, label pins east"
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_REVB_DEF) --png doc/ccl_revb_layout.png \
	    --title "revision B, label pins north"
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_SQUARE_DEF) --png doc/ccl_square_layout.png \
	    --title "square derivative, label pins north"
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_STORE1024_DEF) --png doc/ccl_store1024_layout.png \
	    --title "1024-word store derivative, label pins east"
	python3 scripts/placement_by_unit.py --def $(FLOORPLAN_DEF) > $(BUILD)/placement_by_unit.txt
	python3 scripts/placement_by_unit.py --def $(FLOORPLAN_SQUARE_DEF) > $(SQUARE)/placement_by_unit.txt
	python3 scripts/placement_by_unit.py --def $(FLOORPLAN_STORE1024_DEF) > $(STORE1024)/placement_by_unit.txt
	@cat $(BUILD)/placement_by_unit.txt $(SQUARE)/placement_by_unit.txt $(STORE1024)/placement_by_unit.txt

# Area of the interrupt ECO of revision A, its cells marked on the start layout
eco-picture: $(IRQ_ECO)/ccl.gds
	$(PYTHON_EXE) scripts/eco_picture.py --def $(IRQ_ECO)/ccl.def --start $(METAL_ECO)/ccl.def \
	    --cells $(IRQ_ECO)/reports/eco_cells.txt --leaves $(IRQ_ECO)/reports/irq_eco_leaves.txt \
	    --cones $(IRQ_ECO)/cones/cones.txt --png doc/ccl_irq_eco_layout.png \
	    --title "revision A interrupt ECO ($(IRQ_ECO), start $(METAL_ECO))"

# Spare-cell map of the integration notes, with the gates that the metal
# ECO of revision A uses
spare-map: $(BUILD)/final/ccl.gds build/metal_eco/ccl.gds
	python3 scripts/spare_map.py --def $(BUILD)/final/ccl.def --used build/metal_eco/reports/metal_eco.txt \
	    --out doc/spare_map.rst

# Synthesis through global placement, held to the constraints, the RTL,
# the sign-off limits and the floorplan.
FLOW_STEPS := place check-floorplan equivalence early early-125mhz
ci-flow: $(FLOW_STEPS)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The bench, its coverage and its mutants, as the sign-off command judges them
BENCH_OUT := build/signoff/bench
bench:
	signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants -j $(BENCH_THREADS) \
	    --out $(BENCH_OUT) > $(LOGS)/bench.log 2>&1 || { tail -40 $(LOGS)/bench.log; exit 1; }
	@grep -E "^(PASS|FAIL|N/A|SIGNOFF)" $(LOGS)/bench.log

# The release 1.1 bench on the release 1.1 RTL, both patched copies
BENCH_ALLONES_OUT := build/signoff/bench_allones
bench-allones: allones-sources
	signoff run signoff/ccl_metal_eco.toml --only lock,design,bench -j $(BENCH_THREADS) \
	    --out $(BENCH_ALLONES_OUT) > $(LOGS)/bench_allones.log 2>&1 || { tail -40 $(LOGS)/bench_allones.log; exit 1; }
	@grep -E "^(PASS|FAIL|N/A|SIGNOFF)" $(LOGS)/bench_allones.log

# The same runs with the SRAM port monitors, which the sign-off bench leaves
# out, at the 100 MHz and the 125 MHz grade's clk period
bench-srams:
	tb/run.sh > $(LOGS)/bench_srams.log 2>&1 || { cat $(LOGS)/bench_srams.log; exit 1; }
	@tail -12 $(LOGS)/bench_srams.log
	tb/run.sh --period 8 > $(LOGS)/bench_srams_125mhz.log 2>&1 || { cat $(LOGS)/bench_srams_125mhz.log; exit 1; }
	@tail -12 $(LOGS)/bench_srams_125mhz.log

# Label store words by macro, which the sign-off bench cannot see.
# STORE_MUTANT=N runs the check on a copy of the sources patched from
# tests/store/mutant_N instead, and passes only if a run fails there.
STORE_MUTANT ?=
STORE_MUTANT_OUT := build/tests/store_mutant_$(STORE_MUTANT)
STORE_MUTANT_LOG := $(LOGS)/bench_store_mutant_$(STORE_MUTANT).log
bench-store:
ifeq ($(STORE_MUTANT),)
	THREADS=$(BENCH_THREADS) tests/store/run.sh > $(LOGS)/bench_store.log 2>&1 || { cat $(LOGS)/bench_store.log; exit 1; }
	@tail -4 $(LOGS)/bench_store.log
else
	python3 scripts/eco_sources.py --design $(DESIGN) --patches tests/store/mutant_$(STORE_MUTANT) --out $(STORE_MUTANT_OUT)
	THREADS=$(BENCH_THREADS) tests/store/run.sh --design $(STORE_MUTANT_OUT)/design.json --out $(STORE_MUTANT_OUT)/runs \
	    > $(STORE_MUTANT_LOG) 2>&1; test $$? -ne 0 && grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(STORE_MUTANT_LOG) \
	    || { cat $(STORE_MUTANT_LOG); echo "mutant $(STORE_MUTANT) not caught"; exit 1; }
	@tail -4 $(STORE_MUTANT_LOG)
endif

BENCH_THREADS ?= 8
$(shell mkdir -p $(LOGS))

# Synthesis of a copy whose forward_upper reads the merge decision's write
# from the module again, as the labeler did up to release 1.7. Synthesis
# must refuse it and leave no netlist.
SYNTH_FAULTS := build/synth_faults
.PHONY: synth-faults
$(SYNTH_FAULTS)/design.json: $(DESIGN) $(RTL_FILES) $(wildcard tests/synth/module_read/*.patch) scripts/eco_sources.py
	python3 scripts/eco_sources.py --design $(DESIGN) --patches tests/synth/module_read --out $(SYNTH_FAULTS)
synth-faults: private RTL_FILES = $(shell python3 scripts/design_files.py $(SYNTH_FAULTS)/design.json files)
synth-faults: $(SYNTH_FAULTS)/design.json
	@mkdir -p $(SYNTH_FAULTS)/synth
	@rm -f $(SYNTH_FAULTS)/synth/ccl.v
	@if ( $(call synthesize,$(SYNTH_FAULTS)/synth/ccl.v,$(SYNTH_FAULTS)/synth/reports,$(SYNTH_FAULTS)/synth/stages,$(FLOW_SDC),$(SYNTH_FAULTS)/synth.log) ) \
	        > $(SYNTH_FAULTS)/make.log 2>&1; then \
	    echo "FAIL synth-faults: synthesis accepted forward_upper reading module signals"; exit 1; fi
	@grep -q "^synthesis refused" $(SYNTH_FAULTS)/make.log \
	    || { cat $(SYNTH_FAULTS)/make.log; echo "FAIL synth-faults: synthesis failed for another reason"; exit 1; }
	@test ! -e $(SYNTH_FAULTS)/synth/ccl.v || { echo "FAIL synth-faults: a netlist was left"; exit 1; }
	@grep "^synthesis refused" $(SYNTH_FAULTS)/make.log

# Synthesis and three bench runs with the edge unit at 6 multipliers, outside CI
MULT6 := build/mult6
mult6:
	@mkdir -p $(MULT6)/synth
	$(call synthesize,$(MULT6)/synth/ccl.v,$(MULT6)/synth/reports,$(MULT6)/synth/stages,$(FLOW_SDC),$(MULT6)/synth.log,EDGE_MULTIPLIERS=6)
	@grep -E "^(cells|area|worst slack)" $(MULT6)/synth/reports/results.txt
	tb/run.sh --sim verilator --param EDGE_MULTIPLIERS=6 workload random1 stress > $(MULT6)/bench.log 2>&1 \
	    || { cat $(MULT6)/bench.log; exit 1; }
	@cat $(MULT6)/bench.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Own checks on the final netlist: scan shift through every chain and a
# four-state reset simulation
scan-shift: $(BUILD)/final/ccl.gds
	scripts/check_scan_shift.sh $(BUILD)/final/ccl.v $(LOGS)/5_place.log
reset-x: $(BUILD)/final/ccl.gds
	scripts/check_reset_x.sh $(BUILD)/final/ccl.v

# Global densities of the block alone, for the integration notes. The block
# carries no fill, so the kit's minimums are not expected to hold here.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
density: $(BUILD)/final/ccl.gds
	@mkdir -p build/checks/density
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(BUILD)/final/ccl.gds) -rd topcell=ccl \
	    -rd report=$(abspath build/checks/density/ccl.lyrdb) -rd threads=$(THREADS) > build/checks/density/ccl.log 2>&1
	@sed -n 's/^.* : \(.*Density % = .*\)$$/\1/p' build/checks/density/ccl.log

# Revision B: label pins on the north edge's macro-free span, nothing on TopMetal2
check-revb: $(REVB)/ccl.gds
	python3 scripts/check_floorplan.py --def $(REVB)/ccl.def --netlist $(NETLIST) --label-side north
	klayout -zz -r scripts/check_gds.py -rd gds=$(REVB)/ccl.gds -rd top=ccl

OWN_CHECKS := check-layout floorplan-faults check-clock-slew scan-shift reset-x check-revb equivalence-revb \
              check-clock-revisions \
              check-metal-eco check-revb-metal-eco equivalence-metal-eco equivalence-revb-metal-eco \
              check-layout-square floorplan-faults-square check-clock-slew-square scan-shift-square \
              reset-x-square equivalence-square \
              check-layout-store1024 floorplan-faults-store1024 check-clock-slew-store1024 scan-shift-store1024 \
              reset-x-store1024 equivalence-store1024 bench-srams-store1024 bench-store-store1024 \
              bench-faults-store1024 \
              check-layout-irq-eco floorplan-faults-irq-eco check-clock-slew-irq-eco scan-shift-irq-eco \
              reset-x-irq-eco equivalence-irq-eco \
              check-layout-revb-irq-eco floorplan-faults-revb-irq-eco check-clock-slew-revb-irq-eco \
              scan-shift-revb-irq-eco reset-x-revb-irq-eco equivalence-revb-irq-eco

# The whole sign-off applies the release bars, under which nothing may be
# open. SIGNOFF_FLAGS= gives a working run instead, which on IHP also keeps
# the kit's extra DRC rules. The four release 1.4 layouts, the two
# derivatives (square, 1024-word store) and the two interrupt ECO layouts
# are judged as sixteen levels, each layout at 100 MHz and at 125 MHz, with
# their logs and status files beside their report folders. An interrupt
# ECO level also holds its cells touched to 200 in all.
# In the release 1.4 run the kernel stopped one of eight levels that ran
# side by side for want of memory, so the levels now run as a pool. A level
# starts only while the peaks in signoff/memory.csv of the running levels
# and its own fit the memory less SIGNOFF_RESERVE_GB, which is kept for the
# own checks beside them. The first line of a status file is the exit code.
# Nothing is built once the levels have started.
SIGNOFF_FLAGS      ?= --release
SIGNOFF_LEVELS     ?= ccl ccl_revb ccl_metal_eco ccl_revb_metal_eco ccl_square ccl_store1024 ccl_irq_eco ccl_revb_irq_eco \
                      ccl_125mhz ccl_revb_125mhz ccl_metal_eco_125mhz ccl_revb_metal_eco_125mhz ccl_square_125mhz \
                      ccl_store1024_125mhz ccl_irq_eco_125mhz ccl_revb_irq_eco_125mhz
SIGNOFF_CORES      ?= 2
SIGNOFF_RESERVE_GB ?= 8
signoff: final revb metal-eco revb-metal-eco allones-sources allones-synth square store1024 \
         irq-sources irq-synth irq-eco revb-irq-eco
	@failed=0; \
	mkdir -p build/signoff; \
	python3 scripts/signoff_pool.py --table signoff/memory.csv --reserve-gb $(SIGNOFF_RESERVE_GB) $(SIGNOFF_LEVELS) \
	    -- -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff/pool.log 2>&1 & \
	pool=$$!; \
	for step in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { failed=1; echo "FAILED: $$step"; }; \
	done; \
	wait $$pool || failed=1; \
	cat build/signoff/pool.log; \
	for level in $(SIGNOFF_LEVELS); do \
	    tail -1 build/signoff/$$level.log; \
	    test "$$(head -n 1 build/signoff/$$level.status)" = 0 || { failed=1; echo "FAILED: sign-off of $$level"; }; \
	    python3 scripts/check_ir_share.py build/signoff/$$level/report.json || failed=1; \
	    case $$level in *irq_eco*) python3 scripts/check_eco_total.py build/signoff/$$level/report.json || failed=1;; esac; \
	done; \
	test ! -s signoff/pending || { echo "Listed misses (signoff/pending):"; cat signoff/pending; }; \
	test $$failed -eq 0

# Sign-off power of one level by unit and cell class, for the run records
POWER_LEVEL ?= ccl
power-summary:
	python3 scripts/power_summary.py build/signoff/$(POWER_LEVEL)/power/instances.tsv \
	    --report build/signoff/$(POWER_LEVEL)/report.json --top 20

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs on its own, so that one failure leaves the rest to report.
CI_STEPS := synth-faults bench bench-allones bench-srams bench-store bench-srams-store1024 bench-store-store1024 \
            bench-irq bench-faults-irq $(FLOW_STEPS) $(SQUARE_FLOW_STEPS) $(STORE1024_FLOW_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
