# ============================================================================
# store1024_bench.mk : bench checks of the 1024-word label store derivative
# ============================================================================

.PHONY: bench-srams-store1024 bench-store-store1024 bench-faults-store1024

# A fault copy is the derivative's sources patched further from
# tests/store1024/faults/NAME. Its target passes only if a run fails and a
# run log holds the line given in the folder's file expected.
STORE1024_FAULT     ?=
STORE1024_FAULT_DIR  = tests/store1024/faults/$(STORE1024_FAULT)
STORE1024_FAULT_OUT  = build/tests/store1024_$(STORE1024_FAULT)
STORE1024_FAULT_LOG  = $(LOGS)/bench_store1024_$(STORE1024_FAULT).log
STORE1024_FAULT_COPY = python3 scripts/eco_sources.py --design $(DESIGN) --patches eco/allones \
                       --patches eco/store1024 --patches $(STORE1024_FAULT_DIR) --out $(STORE1024_FAULT_OUT)
STORE1024_CAUGHT     = test $$? -ne 0 && grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed" $(STORE1024_FAULT_LOG) \
                       && grep -h -F -f $(STORE1024_FAULT_DIR)/expected $(1) | head -1 | grep . \
                       || { cat $(STORE1024_FAULT_LOG); echo "fault $(STORE1024_FAULT) not caught"; exit 1; }

# ----------------------------------------------------------------------------
# SRAM port monitors
# ----------------------------------------------------------------------------
# The derivative's RTL and bench copy with the monitors and the two-cycle
# read check, at the 100 MHz and the 125 MHz grade's clk period. A fault
# copy runs at 100 MHz only.
bench-srams-store1024: store1024-sources
ifeq ($(STORE1024_FAULT),)
	THREADS=$(BENCH_THREADS) tests/store1024/run.sh --design $(STORE1024_JSON) \
	    > $(LOGS)/bench_srams_store1024.log 2>&1 || { cat $(LOGS)/bench_srams_store1024.log; exit 1; }
	@tail -14 $(LOGS)/bench_srams_store1024.log
	THREADS=$(BENCH_THREADS) tests/store1024/run.sh --design $(STORE1024_JSON) --period 8 \
	    > $(LOGS)/bench_srams_store1024_125mhz.log 2>&1 || { cat $(LOGS)/bench_srams_store1024_125mhz.log; exit 1; }
	@tail -14 $(LOGS)/bench_srams_store1024_125mhz.log
else
	$(STORE1024_FAULT_COPY)
	THREADS=$(BENCH_THREADS) tests/store1024/run.sh --design $(STORE1024_FAULT_OUT)/design.json \
	    > $(STORE1024_FAULT_LOG) 2>&1; $(call STORE1024_CAUGHT,$(STORE1024_FAULT_OUT)/bench_srams/10ns/run*.log)
	@tail -1 $(STORE1024_FAULT_LOG)
endif

# ----------------------------------------------------------------------------
# Label store words by macro
# ----------------------------------------------------------------------------
bench-store-store1024: store1024-sources
ifeq ($(STORE1024_FAULT),)
	THREADS=$(BENCH_THREADS) tests/store/run.sh --design $(STORE1024_JSON) --out build/tests/store1024_store \
	    > $(LOGS)/bench_store_store1024.log 2>&1 || { cat $(LOGS)/bench_store_store1024.log; exit 1; }
	@tail -4 $(LOGS)/bench_store_store1024.log
else
	$(STORE1024_FAULT_COPY)
	THREADS=$(BENCH_THREADS) tests/store/run.sh --design $(STORE1024_FAULT_OUT)/design.json \
	    --out $(STORE1024_FAULT_OUT)/store > $(STORE1024_FAULT_LOG) 2>&1; \
	    $(call STORE1024_CAUGHT,$(STORE1024_FAULT_OUT)/store/run*.log)
	@tail -1 $(STORE1024_FAULT_LOG)
endif

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault copy must be caught by the check that it is written for
# The survivor_N copies make the change of sign-off's surviving mutant N in
# the RTL; survivor_105 also drops the table's port A label assertion, which
# the mutated netlist does not carry.
STORE1024_SRAM_FAULTS  := idle_write early_capture back_to_back unbound_banks survivor_91 survivor_105 survivor_106
STORE1024_STORE_FAULTS := banks_swapped
bench-faults-store1024: store1024-sources
	@for fault in $(STORE1024_SRAM_FAULTS); do \
	    $(MAKE) --no-print-directory bench-srams-store1024 STORE1024_FAULT=$$fault || exit 1; \
	done
	@for fault in $(STORE1024_STORE_FAULTS); do \
	    $(MAKE) --no-print-directory bench-store-store1024 STORE1024_FAULT=$$fault || exit 1; \
	done
