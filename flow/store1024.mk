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

.PHONY: store1024-sources store1024 store1024-synth store1024-place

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

.DEFAULT_GOAL := $(STORE1024_GOAL)
