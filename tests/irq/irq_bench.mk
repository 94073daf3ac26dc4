# ============================================================================
# irq_bench.mk : bench checks of the frame interrupt
# ============================================================================

IRQ_BENCH_GOAL := $(.DEFAULT_GOAL)

.PHONY: bench-irq bench-faults-irq

# ----------------------------------------------------------------------------
# Sign-off bench
# ----------------------------------------------------------------------------
# The release 1.1 sources with the interrupt patches, as the ECO levels'
# sign-off runs them
BENCH_IRQ_OUT := build/signoff/bench_irq
bench-irq: irq-sources
	signoff run signoff/ccl_irq_eco.toml --only lock,design,bench -j $(BENCH_THREADS) \
	    --out $(BENCH_IRQ_OUT) > $(LOGS)/bench_irq.log 2>&1 || { tail -40 $(LOGS)/bench_irq.log; exit 1; }
	@grep -E "^(PASS|FAIL|N/A|SIGNOFF)" $(LOGS)/bench_irq.log

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A fault copy is the patched sources with one more patch folder from
# tests/irq/faults/NAME. It passes only if a run fails and a run log holds
# the line in the folder's file expected. The unchanged copy runs first in
# the same simulator and must pass every run.
IRQ_FAULTS      := clear_wins enable_ignored irq_unregistered unsynchronized_request
IRQ_FAULT       ?=
IRQ_FAULT_DIR    = tests/irq/faults/$(IRQ_FAULT)
IRQ_FAULT_OUT    = build/tests/irq_$(IRQ_FAULT)
IRQ_FAULT_LOG    = $(LOGS)/bench_irq_$(IRQ_FAULT).log
IRQ_RUNS         = SIM_HOOK=tools/sim_$(SIM_TOOL).sh THREADS=$(BENCH_THREADS) tests/irq/run.sh

bench-faults-irq: irq-sources
ifeq ($(IRQ_FAULT),)
	$(IRQ_RUNS) --design $(IRQ_JSON) --out build/tests/irq_unchanged > $(LOGS)/bench_irq_unchanged.log 2>&1 \
	    || { cat $(LOGS)/bench_irq_unchanged.log; exit 1; }
	@tail -1 $(LOGS)/bench_irq_unchanged.log
	@for fault in $(IRQ_FAULTS); do \
	    $(MAKE) --no-print-directory bench-faults-irq IRQ_FAULT=$$fault || exit 1; \
	done
else
	@mkdir -p build/tests
	python3 scripts/eco_sources.py --design $(DESIGN) --patches eco/allones --patches eco/irq \
	    --patches $(IRQ_FAULT_DIR) --out $(IRQ_FAULT_OUT) > $(IRQ_FAULT_OUT).sources.log 2>&1 \
	    || { cat $(IRQ_FAULT_OUT).sources.log; exit 1; }
	$(IRQ_RUNS) --design $(IRQ_FAULT_OUT)/design.json --out $(IRQ_FAULT_OUT)/runs > $(IRQ_FAULT_LOG) 2>&1; \
	    test $$? -ne 0 && grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(IRQ_FAULT_LOG) \
	    && grep -h -F -f $(IRQ_FAULT_DIR)/expected $(IRQ_FAULT_OUT)/runs/run*.log | head -1 | grep . \
	    || { cat $(IRQ_FAULT_LOG); echo "fault $(IRQ_FAULT) not caught"; exit 1; }
	@echo "$(IRQ_FAULT): $$(tail -1 $(IRQ_FAULT_LOG))"
endif

.DEFAULT_GOAL := $(IRQ_BENCH_GOAL)
