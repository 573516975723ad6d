#!/usr/bin/env bash
# Fit engine testbench runs

set -u
cd "$(dirname "$0")/../.."

usage="usage: tb/unit/run_engine.sh [--lanes \"2 3 4 5 6\"] [--corrupt N] [--no-four-state]
                                  [--rtl FOLDER] [--build FOLDER]
Lints and builds the engine bench in Verilator for each lane count, checks every
case set with read stalls and track back-pressure, measures the cycle figures at
four lanes and runs one set in the four-state simulator. --rtl takes the engine
sources from another folder (default rtl), --build names the build folder
(default build/engine)."

lanes_list="4"
corrupt=-1
four_state=1
source_folder=rtl
build=build/engine
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes_list=$2; shift ;;
    --corrupt) corrupt=$2; shift ;;
    --no-four-state) four_state=0 ;;
    --rtl) source_folder=$2; shift ;;
    --build) build=$2; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done

sets="workload peak one_partition missing guard mixed partition"
rtl=""
for module in fit_lane reciprocal_unit pull_select fit_engine; do
  rtl="$rtl $source_folder/$module.sv"
done
bench=tb/unit/fit_engine_tb.sv
failures=0

if ! command -v verilator > /dev/null; then
  echo "error: verilator not found"
  exit 1
fi
for file in $rtl $bench; do
  if [ ! -f "$file" ]; then
    echo "error: $file not found"
    exit 1
  fi
done
for set in $sets; do
  if [ ! -f "tests/cases/$set/cand.hex" ]; then
    echo "error: case set tests/cases/$set not found"
    exit 1
  fi
done
mkdir -p "$build"
for file in $rtl; do
  echo "$PWD/$file"
done > "$build/files.f"

# Run one bench and keep its log; a crash, a time-out or no verdict fails
run_bench() {
  local binary=$1 log=$2
  shift 2
  timeout 120 "$binary" "$@" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    grep -m 3 'FAIL' "$log"
    echo "FAIL $* (exit $code, see $log)"
    failures=$((failures + 1))
    return 1
  fi
  return 0
}

# Pick one figure out of a log
figure() {
  awk -v name="$2" -v field="$3" '$1 == "FIGURE" && $2 == name { print $field }' "$1"
}

for lanes in $lanes_list; do
  folder=$build/lanes$lanes
  mkdir -p "$folder"

  echo "lint at $lanes lanes"
  if ! verilator --lint-only -Wall -GLANES="$lanes" --top-module fit_engine $rtl > "$folder/lint.log" 2>&1; then
    grep -m 5 '%' "$folder/lint.log"
    echo "FAIL lint at $lanes lanes, see $folder/lint.log"
    failures=$((failures + 1))
    continue
  fi

  echo "build at $lanes lanes"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GLANES="$lanes" --top-module fit_engine_tb -j 4 --Mdir "$folder/obj" -o bench \
        $rtl $bench > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "FAIL build at $lanes lanes, see $folder/build.log"
    failures=$((failures + 1))
    continue
  fi

  seed=1
  for set in $sets; do
    seed=$((seed + 1))
    if run_bench "$folder/obj/bench" "$folder/$set.log" +cases="tests/cases/$set" +mode=0 +stall=20 \
         +ready=40 +seed=$seed +corrupt=$corrupt; then
      echo "PASS $set at $lanes lanes, stalls and back-pressure"
    fi
  done

  # Cycle figures with no stalls: back to back, and one candidate at a time
  if [ "$lanes" = 4 ] && [ "$corrupt" -lt 0 ]; then
    run_bench "$folder/obj/bench" "$folder/workload_back.log" +cases=tests/cases/workload +mode=2
    run_bench "$folder/obj/bench" "$folder/peak_back.log" +cases=tests/cases/peak +mode=2
    run_bench "$folder/obj/bench" "$folder/mixed_alone.log" +cases=tests/cases/mixed +mode=1
    run_bench "$folder/obj/bench" "$folder/peak_alone.log" +cases=tests/cases/peak +mode=1
    clean=$(figure "$folder/workload_back.log" take_interval_clean 4)
    peak=$(figure "$folder/peak_back.log" take_interval_all 4)
    worst=$(figure "$folder/peak_alone.log" latency_rejected_2 6)
    fitted=$(figure "$folder/mixed_alone.log" latency_rejected_0 6)
    clean_mean=$(figure "$folder/mixed_alone.log" latency_rejected_0 4)
    missing=$(figure "$folder/mixed_alone.log" latency_missing_1 4)
    echo "FIGURE occupancy_clean_cycles $clean"
    echo "FIGURE occupancy_two_rejections_cycles $peak"
    awk -v c="$clean" -v p="$peak" 'BEGIN { printf "FIGURE occupancy_per_rejection_cycles %.1f\n", (p - c) / 2 }'
    echo "FIGURE latency_worst_cycles $worst"
    awk -v f="$fitted" -v w="$worst" 'BEGIN { printf "FIGURE latency_per_rejection_cycles %.1f\n", (w - f) / 2 }'
    awk -v c="$clean_mean" -v m="$missing" 'BEGIN { printf "FIGURE latency_missing_layer_cycles %.1f\n", m - c }'
  fi
done

# Four-state run of one set
if [ "$four_state" = 1 ]; then
  if tools/sim_unit.sh "$build/files.f" fit_engine_tb "$build/four_state.log" "$PWD/$bench" \
       +cases=tests/cases/partition +mode=0 +stall=20 +ready=40 +corrupt=$corrupt; then
    echo "PASS partition in four states"
  else
    failures=$((failures + 1))
  fi
fi

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures runs failed"
  exit 1
fi
echo "PASS: all runs"
