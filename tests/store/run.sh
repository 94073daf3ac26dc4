#!/usr/bin/env bash
# ============================================================================
# run.sh : label store placement check on the frozen bench
# ============================================================================
set -u

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$ROOT"
DESIGN=design.json
OUT=build/tests/store
THREADS="${THREADS:-4}"

# Patched copies of the sources come with their own design description
while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN="$2"; shift 2 ;;
    --out)    OUT="$2"; shift 2 ;;
    *)        echo "usage: $0 [--design FILE] [--out FOLDER]"; exit 2 ;;
  esac
done
[ -f "$DESIGN" ] || { echo "no design description $DESIGN"; exit 1; }
RUNS=("+test=workload" "+test=random +seed=1 +hclk_ns=19.7" "+test=forwarding +seed=9")
mkdir -p "$OUT"

: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Sources: the design and bench of the description, the watch and the kit
# models of the description's macros
{
  python3 scripts/design_files.py "$DESIGN" files | tr ' ' '\n'
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['bench']['files']))" "$DESIGN"
  echo tests/store/ccl_store_watch.sv
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['macros']))" "$DESIGN" \
    | sed "s|^\(.*\)$|$SRAMS/\1.v|"
} | grep -v '^$' > "$OUT/bench.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --x-assign unique --x-initial unique -j "$THREADS" --Mdir "$OUT/obj" --top-module ccl_tb \
  -f "$OUT/bench.f" > "$OUT/build.log" 2>&1 \
  || { echo "build failed, see $OUT/build.log"; exit 1; }

# A run passes when the bench passes and every macro saw its share of words
failed=0
for index in "${!RUNS[@]}"; do
  log="$OUT/run$index.log"
  # shellcheck disable=SC2086
  "$OUT/obj/Vccl_tb" ${RUNS[$index]} +verilator+rand+reset+2 +verilator+seed+7 +period_ns=10 > "$log" 2>&1
  verdict=FAIL
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
     && grep -q "^STORE PASS" "$log" && ! grep -q "^STORE FAIL" "$log"; then
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=$((failed + 1))
  echo "$verdict ${RUNS[$index]}: $(grep -E '^STORE (PASS|FAIL)' "$log" | tail -1)"
done

echo "$(( ${#RUNS[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
