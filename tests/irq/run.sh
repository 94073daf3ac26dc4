#!/usr/bin/env bash
# ============================================================================
# run.sh : bench runs of a patched design in the simulator
# ============================================================================
set -u

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$ROOT"
DESIGN=build/irq/design.json
OUT=""
HOOK="${SIM_HOOK:-}"
THREADS="${THREADS:-4}"

while [ $# -gt 0 ]; do
  case "$1" in
    --design) DESIGN="$2"; shift 2 ;;
    --out)    OUT="$2"; shift 2 ;;
    --hook)   HOOK="$2"; shift 2 ;;
    *)        echo "usage: $0 [--design FILE] [--out FOLDER] [--hook FILE]"; exit 2 ;;
  esac
done
[ -f "$DESIGN" ] || { echo "no design description $DESIGN"; exit 1; }
[ -n "$HOOK" ] && [ -x "$HOOK" ] || { echo "no simulator hook, give --hook or SIM_HOOK"; exit 1; }
[ -n "$OUT" ] || OUT="$(dirname "$DESIGN")/runs"
mkdir -p "$OUT"
rm -f "$OUT"/run*.log "$OUT/summary.txt"

: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$DESIGN"
}

# Runs of the description, each with the first clock's period as sign-off gives it
mapfile -t RUNS < <(field "'\n'.join(d['bench']['plusargs'])")
[ ${#RUNS[@]} -gt 0 ] || { echo "no bench runs in $DESIGN"; exit 1; }
PERIOD="$(field "d['clocks'][0]['period_ns']")"
TOP="$(field "d['bench']['top']")"

# Sources
{
  python3 scripts/design_files.py "$DESIGN" files | tr ' ' '\n'
  field "'\n'.join(d['bench']['files'])"
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  field "'\n'.join(d['macros'])" | sed "s|^\(.*\)$|$SRAMS/\1.v|"
} | grep -v '^$' > "$OUT/bench.f"
while read -r file; do
  [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done < "$OUT/bench.f"

# Verdict as in tb/run.sh
run_one() {
  local index="$1" log="$OUT/run$1.log" start seconds verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$HOOK" "$OUT/bench.f" "$TOP" ${RUNS[$index]} +period_ns="$PERIOD" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  printf 'run%-3s %-4s %6.1f s  %s\n' "$index" "$verdict" "$seconds" "${RUNS[$index]}" > "$OUT/run$index.verdict"
}

for index in "${!RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do wait -n; done
  run_one "$index" &
done
wait

passed=0
failed=0
for index in "${!RUNS[@]}"; do
  if [ ! -f "$OUT/run$index.verdict" ]; then
    echo "run$index left no verdict" | tee -a "$OUT/summary.txt"
    failed=$((failed + 1))
    continue
  fi
  cat "$OUT/run$index.verdict" | tee -a "$OUT/summary.txt"
  if grep -q " PASS " "$OUT/run$index.verdict"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
