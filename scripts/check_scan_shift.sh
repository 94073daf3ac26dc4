#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh : traces and shifts every scan chain of a netlist
# ============================================================================
set -u
ROOT="$(cd "$(dirname "$0")/.." && pwd)"
NETLIST="$(realpath -ms "${1:-$ROOT/build/flow/final/ccl.v}")"
REPORT="$(realpath -ms "${2:-$ROOT/build/flow/logs/5_place.log}")"
cd "$ROOT"
NAME="$(basename "$NETLIST" .v)"
OUT="build/checks/scan/$NAME"
START=$(date +%s.%N)

fail() {
  echo "check_scan_shift FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS=(RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
        RM_IHPSG13_2P_1024x32_c2_bm_bist)
MODELS=("$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
        "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${MACROS[@]}"; do MODELS+=("$SRAMS/$macro.v"); done
for file in "${MODELS[@]}" "$NETLIST" "$REPORT" tests/scan/ccl_scan_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

SIM="${SIM:-$(sed -n 's/^SIM_TOOL *:= *//p' tools/tools.mk)}"
HOOK="tools/sim_${SIM}_netlist.sh"
[ -x "$HOOK" ] || fail "no netlist hook $HOOK for the simulator"

rm -rf "$OUT"
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
python3 scripts/scan_chains.py "$NETLIST" --models "${MODELS[@]}" --report "$REPORT" \
  --chains "$OUT/chains.txt" --plusargs "$OUT/lengths.f" > "$OUT/trace.log" 2>&1
traced=$?
cat "$OUT/trace.log"
[ -s "$OUT/lengths.f" ] || fail "the trace gave no chain lengths, see $OUT/trace.log"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# The simulation runs even when the trace fails, so that a cut chain shows
# in both.
{
  printf '%s\n' "${MODELS[@]}"
  echo "$NETLIST"
  echo tests/scan/ccl_scan_tb.sv
} > "$OUT/files.f"
# shellcheck disable=SC2046
"$HOOK" "$OUT/files.f" ccl_scan_tb +seed=1 $(cat "$OUT/lengths.f") > "$OUT/shift.log" 2>&1
shifted=$?
if grep -q '^chain ' "$OUT/shift.log"; then
  sed -n '/^chain /,$p' "$OUT/shift.log" | grep -v '^\s*$' | head -40
else
  tail -20 "$OUT/shift.log"
fi

SECONDS_TAKEN=$(printf '%.1f' "$(echo "$(date +%s.%N) - $START" | bc)")
LENGTHS=$(sed 's/.*=//' "$OUT/lengths.f" | tr '\n' ' ' | sed 's/ $//')
FLOPS=$(sed -n 's/^TRACE [A-Z]*: 8 chains, \(.*\) flops$/\1/p' "$OUT/trace.log")
failures=()
[ $traced -eq 0 ] || failures+=("trace ($OUT/trace.log)")
if [ $shifted -ne 0 ] || ! grep -q '^SCAN PASS' "$OUT/shift.log"; then
  failures+=("shift ($OUT/shift.log)")
fi
if [ ${#failures[@]} -ne 0 ]; then
  fail "$NETLIST, ${failures[*]}, ${SECONDS_TAKEN} s"
fi
echo "check_scan_shift PASS: chains of $LENGTHS flops, $FLOPS flops on chains, ${SECONDS_TAKEN} s"
