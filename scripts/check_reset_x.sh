#!/usr/bin/env bash
# ============================================================================
# check_reset_x.sh : four-state reset of the netlist and the RTL
# ============================================================================
set -u
ROOT="$(cd "$(dirname "$0")/.." && pwd)"
NETLIST="$(realpath -ms "${1:-$ROOT/build/flow/final/ccl.v}")"
cd "$ROOT"
NAME="$(basename "$NETLIST" .v)"
OUT="build/checks/reset"
BENCH="${RESET_BENCH:-tests/reset/ccl_reset_x_tb.sv}"
BENCH_TOP="$(basename "$BENCH" .sv)"
START=$(date +%s.%N)

fail() {
  echo "check_reset_x FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS=("$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
        "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
  MODELS+=("$SRAMS/$macro.v")
done
DESIGN_JSON="${DESIGN_JSON:-design.json}"
RTL=$(python3 scripts/design_files.py "$DESIGN_JSON" files) || fail "no RTL list in $DESIGN_JSON"
for file in "${MODELS[@]}" "$NETLIST" $RTL "$BENCH"; do
  [ -f "$file" ] || fail "missing $file"
done

SIM="${SIM:-$(sed -n 's/^SIM_TOOL *:= *//p' tools/tools.mk)}"
NETLIST_HOOK="tools/sim_${SIM}_netlist.sh"
RTL_HOOK="tools/sim_${SIM}.sh"
for hook in "$NETLIST_HOOK" "$RTL_HOOK"; do
  [ -x "$hook" ] || fail "no simulator hook $hook"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
summary=()

run() {
  local label="$1" hook="$2" folder="$3"
  shift 3
  rm -rf "$folder"
  mkdir -p "$folder"
  { printf '%s\n' "${MODELS[@]}" "$@" "$BENCH"; } > "$folder/files.f"
  "$hook" "$folder/files.f" "$BENCH_TOP" > "$folder/reset.log" 2>&1
  local status=$?
  echo "--- $label ($folder/reset.log)"
  grep -m 10 '^ERROR' "$folder/reset.log"
  sed -n '/^reads from/,$p' "$folder/reset.log" | grep -v '^\s*$' | grep -v '^ERROR' | head -60
  local verdict
  verdict=$(grep -E '^RESET (PASS|FAIL)' "$folder/reset.log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -20 "$folder/reset.log"
    verdict="RESET FAIL: no verdict, exit $status"
  elif [ $status -ne 0 ] && [ "${verdict#RESET PASS}" != "$verdict" ]; then
    verdict="RESET FAIL: simulator exit $status, although the testbench passed"
  fi
  [ "${verdict#RESET PASS}" = "$verdict" ] && failed=1
  summary+=("$label: ${verdict#RESET }")
}

run "netlist $NETLIST" "$NETLIST_HOOK" "$OUT/$NAME" "$NETLIST"
# shellcheck disable=SC2086
run "RTL" "$RTL_HOOK" "$OUT/rtl" $RTL

# ----------------------------------------------------------------------------
# Outputs watched
# ----------------------------------------------------------------------------
# The port list comes from the netlist, so that an output which the bench
# leaves open, such as a port that an ECO adds, fails instead of passing
# unseen. scan_out needs no known value in functional mode.
OUTPUTS=$(sed -n '/^module ccl\b/,/^endmodule/p' "$NETLIST" \
  | sed -nE 's/^\s*output\s+(\[[^]]*\]\s*)?([^;]+);.*/\2/p' | tr ',' '\n' | tr -d ' \\')
if [ -z "$OUTPUTS" ]; then
  failed=1
  summary+=("outputs: none read from $NETLIST")
fi
unwatched=()
for port in $OUTPUTS; do
  [ "$port" = scan_out ] && continue
  for folder in "$OUT/$NAME" "$OUT/rtl"; do
    grep -Eq "^$port +[0-9]+ +[0-9]+ +[0-9]+$" "$folder/reset.log" || unwatched+=("$port in $folder/reset.log")
  done
done
if [ ${#unwatched[@]} -ne 0 ]; then
  failed=1
  summary+=("outputs: not watched by $BENCH_TOP, ${unwatched[*]}")
else
  summary+=("outputs: $(echo $OUTPUTS | wc -w) of the netlist, each watched but scan_out")
fi

SECONDS_TAKEN=$(printf '%.1f' "$(echo "$(date +%s.%N) - $START" | bc)")
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  fail "unknown or wrong outputs after reset (${SECONDS_TAKEN} s)"
fi
echo "check_reset_x PASS: netlist and RTL known after reset, ${SECONDS_TAKEN} s"
