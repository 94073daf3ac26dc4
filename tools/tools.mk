# ============================================================================
# tools.mk : how the build calls synthesis, layout, simulation, equivalence
# ============================================================================
# The rest of the build names no tool. It calls these variables and
# functions, and reads nothing here but their results.

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,NETLIST,REPORTS,STAGES,SDC,LOG[,PARAMETERS]), with
# PARAMETERS as NAME=VALUE words for the top
#
# SV-222 marks a function or task that reads a module signal other than
# through its arguments. The netlist follows that signal at once, but an
# event-driven simulator does not evaluate a continuous assignment of the
# call again when it changes, so synthesis fails on it and removes the
# netlist.
SYNTH_REFUSED := \[SV-222\]
synthesize = SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
             SYNTH_SDC=$(4) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) THREADS=$(THREADS) \
             SYNTH_PARAMS="$(6)" SYNTH_MACROS="$(MACROS)" $(SYNTH_TOOL) tools/synth.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
             ! grep -E '$(SYNTH_REFUSED)' $(5) || { rm -f $(1); \
                 echo "synthesis refused: a subroutine reads a module signal that is not its argument ($(5))"; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG): one stage, from the repository's root
layout = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) THREADS=$(THREADS) \
         $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,NETLIST,FOLDER,LOG): the layout's netlist against the
# RTL, with scan held off
equivalence = tools/equiv.sh $(1) $(2) "$(RTL_FILES)" $(TOP) $(THREADS) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILELIST,SEED,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
