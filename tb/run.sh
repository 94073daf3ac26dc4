#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the testbench and runs the selected runs
# ============================================================================
set -u

usage() {
  echo "usage: tb/run.sh [--sim verilator|NAME] [--period NS] [--start zeros|ones|random]"
  echo "                 [--param NAME=VALUE]... [RUN...]"
  echo "runs: model ${BENCH_RUNS[*]} (default: all)"
}

# Runs and their plusargs
declare -A PLUSARGS=(
  [workload]="+test=workload"
  [random1]="+test=random +seed=1 +hclk_ns=19.7"
  [random2]="+test=random +seed=2 +hclk_ns=21.3"
  [merges]="+test=merges +seed=3"
  [stress]="+test=stress +seed=4"
  [malformed]="+test=malformed +seed=5 +hclk_ns=21.3"
  [config]="+test=config +seed=6"
  [resets]="+test=resets +seed=7 +hclk_ns=19.7"
  [sweep]="+test=sweep +seed=8 +hclk_ns=21.3"
  [forwarding]="+test=forwarding +seed=9"
  [wrap]="+test=malformed +seed=12 +frame_count_start=fffe"
)
BENCH_RUNS=(workload random1 random2 merges stress malformed config resets sweep forwarding wrap)

SIM=verilator
PERIOD=10
START=2
PARAMS=()
RUNS=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim)    SIM="$2"; shift 2 ;;
    --period) PERIOD="$2"; shift 2 ;;
    --param)  PARAMS+=("$2"); shift 2 ;;
    --start)  case "$2" in zeros) START=0 ;; ones) START=1 ;; random) START=2 ;;
                *) usage; exit 2 ;; esac; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *)        RUNS+=("$1"); shift ;;
  esac
done
[ ${#RUNS[@]} -eq 0 ] && RUNS=(model "${BENCH_RUNS[@]}")

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"
# Builds with other parameters keep their own folder
OUT="build/tb/$SIM"
for param in "${PARAMS[@]}"; do OUT="$OUT-${param//=/-}"; done
mkdir -p "$OUT"

: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
CELLS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
            "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || { echo "missing kit model $file"; exit 2; }
done

# Source lists
{
  echo rtl/ccl_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/ccl_pkg.sv$'
  echo model/ccl_model.sv
  echo tb/ccl_scenes.sv
  echo tb/ccl_watch.sv
  echo tb/ccl_watch_bind.sv
  echo tb/ccl_count_bind.sv
  echo tb/ccl_jobs.sv
  echo tb/ccl_bench_if.sv
  echo tb/ccl_bench.sv
  if [ ${#PARAMS[@]} -eq 0 ]; then echo tb/ccl_tb.sv; else echo "$OUT/ccl_tb.sv"; fi
} > "$OUT/bench.f"

# The sign-off bench never overrides the design's parameters, so a build with
# --param takes a copy of the bench top with the override written in.
if [ ${#PARAMS[@]} -gt 0 ]; then
  overrides=""
  for param in "${PARAMS[@]}"; do overrides="$overrides${overrides:+, }.${param%%=*}(${param#*=})"; done
  sed "s/^  ccl dut (\$/  ccl #($overrides) dut (/" tb/ccl_tb.sv > "$OUT/ccl_tb.sv"
  grep -q "ccl #($overrides) dut (" "$OUT/ccl_tb.sv" || { echo "no dut instance found for --param"; exit 2; }
fi

# The bench's stall check follows the pixel cadence of the multiplier count
CADENCE=""
for param in "${PARAMS[@]}"; do
  case "$param" in EDGE_MULTIPLIERS=*) CADENCE="+edge_multipliers=${param#*=}" ;; esac
done
{
  echo rtl/ccl_pkg.sv
  echo model/ccl_model.sv
  echo tb/ccl_scenes.sv
  echo tb/ccl_model_check.sv
} > "$OUT/model.f"
# Kit models of the memories and the clock gate cell
{
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_1024x32_c2_bm_bist; do
    echo "$SRAMS/$macro.v"
  done
} > "$OUT/kit.f"

failed=0
LOG="$OUT/summary.txt"
: > "$LOG"

record() {
  printf '%-10s %-4s %6.1f s  %s\n' "$1" "$2" "$3" "$4" | tee -a "$LOG"
}

run_one() {
  local name="$1" log="$2"; shift 2
  local start end verdict seconds figures
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  record "$name" "$verdict" "$seconds" "$figures"
  [ "$verdict" = PASS ] || failed=1
}

case "$SIM" in
  verilator)
    FLAGS=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL
           --x-assign unique --x-initial unique -j 8)
    if printf '%s\n' "${RUNS[@]}" | grep -qx model; then
      verilator "${FLAGS[@]}" --Mdir "$OUT/model" --top-module ccl_model_check \
        -f "$OUT/model.f" > "$OUT/model_build.log" 2>&1 \
        || { echo "model check build failed, see $OUT/model_build.log"; exit 1; }
    fi
    if printf '%s\n' "${RUNS[@]}" | grep -qvx model; then
      verilator "${FLAGS[@]}" --Mdir "$OUT/bench" --top-module ccl_tb \
        -f "$OUT/bench.f" -f "$OUT/kit.f" > "$OUT/bench_build.log" 2>&1 \
        || { echo "bench build failed, see $OUT/bench_build.log"; exit 1; }
    fi
    for run in "${RUNS[@]}"; do
      if [ "$run" = model ]; then
        run_one model "$OUT/model.log" "$OUT/model/Vccl_model_check"
      elif [ -n "${PLUSARGS[$run]:-}" ]; then
        # shellcheck disable=SC2086
        run_one "$run" "$OUT/$run.log" "$OUT/bench/Vccl_tb" ${PLUSARGS[$run]} +watch_srams $CADENCE \
          +verilator+rand+reset+"$START" +verilator+seed+7 +period_ns="$PERIOD"
      else
        echo "unknown run $run"; usage; exit 2
      fi
    done
    ;;
  *)
    # Other simulators are reached through a hook: HOOK FILELIST TOP PLUSARGS...
    HOOK="${CCL_SIM_HOOKS:-tools}/sim_$SIM.sh"
    [ -x "$HOOK" ] || { echo "no simulator hook $HOOK"; exit 2; }
    [ ${#PARAMS[@]} -eq 0 ] || { echo "the simulator hooks take no --param"; exit 2; }
    cat "$OUT/bench.f" "$OUT/kit.f" > "$OUT/all.f"
    for run in "${RUNS[@]}"; do
      if [ "$run" = model ]; then
        run_one model "$OUT/model.log" "$HOOK" "$OUT/model.f" ccl_model_check
      elif [ -n "${PLUSARGS[$run]:-}" ]; then
        # shellcheck disable=SC2086
        run_one "$run" "$OUT/$run.log" "$HOOK" "$OUT/all.f" ccl_tb \
          ${PLUSARGS[$run]} +watch_srams +period_ns="$PERIOD"
      else
        echo "unknown run $run"; usage; exit 2
      fi
    done
    ;;
esac

exit $failed
