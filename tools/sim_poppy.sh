#!/usr/bin/env bash
# ============================================================================
# sim_poppy.sh : runs one testbench top in the four-state simulator
# ============================================================================
list="$1"
top="$2"
shift 2
exec poppy sim -DFUNCTIONAL -f "$list" --top "$top" --seed 1 "$@"
