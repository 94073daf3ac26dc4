#!/usr/bin/env bash
# ============================================================================
# sim_poppy_netlist.sh : runs a gate netlist testbench in the simulator
# ============================================================================
# Cells run without their specify blocks, from X in every flop and memory.
list="$1"
top="$2"
shift 2
exec poppy sim -DFUNCTIONAL -nospecify -f "$list" --top "$top" --seed 1 --threads "${THREADS:-4}" "$@"
