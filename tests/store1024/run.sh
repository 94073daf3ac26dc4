#!/usr/bin/env bash
# ============================================================================
# run.sh : derivative bench with the SRAM port monitors
# ============================================================================
set -u

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$ROOT"
DESIGN=build/store1024/design.json
PERIOD=10
OUT=""
THREADS="${THREADS:-4}"

while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN="$2"; shift 2 ;;
    --period) PERIOD="$2"; shift 2 ;;
    --out)    OUT="$2"; shift 2 ;;
    *)        echo "usage: $0 [--design FILE] [--period NS] [--out FOLDER]"; exit 2 ;;
  esac
done
[ -f "$DESIGN" ] || { echo "no design description $DESIGN"; exit 1; }
SOURCES="$(dirname "$DESIGN")/src"
[ -n "$OUT" ] || OUT="$(dirname "$DESIGN")/bench_srams"
LOGS="$OUT/${PERIOD}ns"
mkdir -p "$LOGS"
: > "$LOGS/summary.txt"

# The derivative's monitors come from its own bench patch
MONITORS=(tb/ccl_watch_bind.sv tb/ccl_count_bind.sv "$SOURCES/tb/ccl_read_watch.sv")
for file in "${MONITORS[@]}"; do
  [ -f "$file" ] || { echo "missing monitor source $file"; exit 1; }
done

: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Runs of the description, and the wrap run of tb/run.sh
mapfile -t RUNS < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$DESIGN")
[ ${#RUNS[@]} -gt 0 ] || { echo "no bench runs in $DESIGN"; exit 1; }
RUNS+=("+test=malformed +seed=12 +frame_count_start=fffe")

# Sources: the design and bench of the description, the monitors and the
# kit models of the description's macros
{
  python3 scripts/design_files.py "$DESIGN" files | tr ' ' '\n'
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$DESIGN"
  printf '%s\n' "${MONITORS[@]}"
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['macros']))" "$DESIGN" \
    | sed "s|^\(.*\)$|$SRAMS/\1.v|"
} | grep -v '^$' > "$OUT/bench.f"
while read -r file; do
  [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done < "$OUT/bench.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --x-assign unique --x-initial unique -j "$THREADS" --Mdir "$OUT/obj" --top-module ccl_tb \
  -f "$OUT/bench.f" > "$OUT/build.log" 2>&1 \
  || { echo "build failed, see $OUT/build.log"; exit 1; }

# Verdict as in tb/run.sh
failed=0
for index in "${!RUNS[@]}"; do
  log="$LOGS/run$index.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/Vccl_tb" ${RUNS[$index]} +watch_srams +verilator+rand+reset+2 +verilator+seed+7 \
    +period_ns="$PERIOD" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  monitors=$(grep -o '[0-9]* SRAM port monitors, [0-9]* on the label store' "$log" | head -1)
  reads=$(grep -o '[0-9]* label store reads checked' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-4s %6.1f s  %-52s %s; %s; %s\n' "$verdict" "$seconds" "${RUNS[$index]}" \
    "${monitors:-no monitors}" "${reads:-no reads}" "$figures" | tee -a "$LOGS/summary.txt"
done

echo "$(( ${#RUNS[@]} - failed )) passed, $failed failed at $PERIOD ns"
[ "$failed" -eq 0 ]
