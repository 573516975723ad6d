#!/usr/bin/env bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

usage="usage: tb/run.sh [--selftest] [--only top|partition] [RUN ...]
TOP_FILES and PARTITION_FILES replace rtl/files_top.f and rtl/files_partition.f,
and TB_BUILD the build folder build/tb."

top_files=${TOP_FILES:-rtl/files_top.f}
partition_files=${PARTITION_FILES:-rtl/files_partition.f}
build=${TB_BUILD:-build/tb}
budget_seconds=40
jobs=4
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

top_runs="workload peak one_partition backpressure missing guard apb fit_reset apb_reset idle test_mode"
partition_runs="latency partition cfg reset pull"

# The block bench runs with the partition's port checks bound into every partition and the
# clock gate check bound into the block (tb/block_binds.sv); the partition bench instantiates
# the port checks itself. A run fails unless all its checkers print that they started.
top_bench="tb/fit_partition_checker.sv tb/partition_gate_checker.sv tb/block_binds.sv tb/gafftopsail_tb.sv"
partition_bench="tb/fit_partition_checker.sv tb/fit_partition_tb.sv"
top_checkers=5
partition_checkers=1

selftest=0
only=""
chosen=()
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --only) only=$2; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) chosen+=("$1") ;;
  esac
  shift
done

mkdir -p "$build"

# Build one bench around a file list, with the SRAM models of the kit and the two cell models
build_bench() {
  local name=$1 top=$2 list=$3 bench=$4
  local folder=$build/$name
  if [ ! -f "$list" ]; then
    echo "error: file list $list not found" >&2
    return 1
  fi
  local models=()
  if [ -d "$sram_models" ]; then
    models=(-y "$sram_models" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  fi
  echo "build $name from $list"
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module "$top" -j "$jobs" --Mdir "$folder/obj" -o bench \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -f "$list" "${models[@]}" tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv $bench > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log" >&2
    echo "error: $name does not build, see $folder/build.log" >&2
    return 1
  fi
}

# Run one entry and judge it: the last line must be BENCH PASS, with no BENCH FAIL or error before it
run_one() {
  local name=$1 run=$2
  shift 2
  local log=$build/$name/run.$run.log
  local program=$build/$name/obj/bench
  local period=8.3166
  local start end
  start=$(date +%s.%N)
  timeout 300 "$program" +verilator+seed+1 "+test=$run" "$@" "+period_ns=$period" > "$log" 2>&1
  local code=$?
  end=$(date +%s.%N)
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  [ -n "$cpu" ] || cpu=$(echo "$end - $start" | bc)
  local last
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
  local verdict=FAIL
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  fi
  local reason=""
  [ $verdict = PASS ] || reason=$(grep -m 1 'BENCH FAIL' "$log" || echo "exit $code, last line: $last")
  local started wanted
  started=$(grep -c '^checker: ' "$log")
  wanted=$top_checkers
  [ "$name" = top ] || wanted=$partition_checkers
  if [ "$started" -ne "$wanted" ]; then
    verdict=FAIL
    reason="$started of the $wanted checkers started${reason:+; $reason}"
  fi
  printf '%s %s %s:%s %s s %s\n' "$verdict" "$cpu" "$name" "$run" "$cpu" "$reason" > "$log.verdict"
  grep '^FIGURE ' "$log" | sed "s/^/  $name:$run /" >> "$log.verdict"
}

export -f run_one
export build top_checkers partition_checkers

benches=()
[ "$only" = "" ] || [ "$only" = top ] && benches+=(top)
[ "$only" = "" ] || [ "$only" = partition ] && benches+=(partition)

failed_builds=0
for bench in "${benches[@]}"; do
  if [ "$bench" = top ]; then
    build_bench top gafftopsail_tb "$top_files" "$top_bench" || failed_builds=$((failed_builds + 1))
  else
    build_bench partition fit_partition_tb "$partition_files" "$partition_bench" || failed_builds=$((failed_builds + 1))
  fi
done
if [ $failed_builds -gt 0 ]; then
  echo "0 passed, $failed_builds failed"
  exit 1
fi

# Show that each bench fails on a corrupted expected track
if [ $selftest -eq 1 ]; then
  cases=$build/selftest/cases
  rm -rf "$build/selftest"
  mkdir -p "$cases"
  passed=0
  failed=0
  for entry in "${benches[@]}"; do
    if [ "$entry" = top ]; then set_name=workload; file=expect_p1.hex; run=workload; else set_name=partition; file=expect_p0.hex; run=latency; fi
    cp -r "tests/cases/$set_name" "$cases/"
    # flip the lowest bit of the first expected track
    awk 'BEGIN { done = 0 } !done && /^[0-9a-fA-F]+$/ { last = substr($0, length($0), 1); n = index("0123456789abcdef", tolower(last)) - 1; $0 = substr($0, 1, length($0) - 1) substr("1032547698badcfe", n + 1, 1); done = 1 } { print }' \
      "tests/cases/$set_name/$file" > "$cases/$set_name/$file"
    if cmp -s "tests/cases/$set_name/$file" "$cases/$set_name/$file"; then
      echo "error: could not corrupt $file" >&2
      failed=$((failed + 1))
      continue
    fi
    run_one "$entry" "$run" "+cases=$cases"
    if grep -q '^FAIL' "$build/$entry/run.$run.log.verdict" && grep -q 'BENCH FAIL.*mismatch' "$build/$entry/run.$run.log"; then
      echo "selftest $entry: corrupted $set_name/$file caught: $(grep -m 1 'BENCH FAIL' "$build/$entry/run.$run.log")"
      passed=$((passed + 1))
    else
      echo "selftest $entry: corrupted $set_name/$file NOT caught"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# Run every selected run, four at a time
list=()
for bench in "${benches[@]}"; do
  if [ "$bench" = top ]; then runs=$top_runs; else runs=$partition_runs; fi
  for run in $runs; do
    if [ ${#chosen[@]} -eq 0 ] || [[ " ${chosen[*]} " == *" $run "* ]]; then
      list+=("$bench $run")
      rm -f "$build/$bench/run.$run.log.verdict"
    fi
  done
done
echo "running ${#list[@]} runs"
printf '%s\n' "${list[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"; head -1 "$build/$0/run.$1.log.verdict" | cut -d" " -f1,3-'

# Count verdicts and run time
passed=0
failed=0
total=0
for item in "${list[@]}"; do
  set -- $item
  verdict_file=$build/$1/run.$2.log.verdict
  if [ -f "$verdict_file" ] && grep -q '^PASS' "$verdict_file"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  [ -f "$verdict_file" ] && total=$(echo "$total + $(head -1 "$verdict_file" | cut -d' ' -f2)" | bc)
  [ -f "$verdict_file" ] && tail -n +2 "$verdict_file"
done
echo "Verilator run time of all runs: $total s (budget $budget_seconds s)"
if [ ${#chosen[@]} -eq 0 ] && [ "$only" = "" ] && [ "$(echo "$total >= $budget_seconds" | bc)" = 1 ]; then
  echo "error: the runs take $total s, over the $budget_seconds s budget"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
