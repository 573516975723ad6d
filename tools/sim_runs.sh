#!/usr/bin/env bash
# Every testbench run in Poppy

set -u
cd "$(dirname "$0")/.."

selftest=0
[ "${1:-}" = "--selftest" ] && selftest=1

# Take the run lists from the Verilator script, so that both simulators run the same
top_runs=$(sed -n 's/^top_runs="\(.*\)"$/\1/p' tb/run.sh)
partition_runs=$(sed -n 's/^partition_runs="\(.*\)"$/\1/p' tb/run.sh)
if [ -z "$top_runs" ] || [ -z "$partition_runs" ]; then
  echo "error: no run lists in tb/run.sh"
  exit 1
fi

# The bench files with the checkers, bound ones included, and how many checkers must start
top_bench=$(sed -n 's/^top_bench="\(.*\)"$/\1/p' tb/run.sh)
partition_bench=$(sed -n 's/^partition_bench="\(.*\)"$/\1/p' tb/run.sh)
top_checkers=$(sed -n 's/^top_checkers=\([0-9]*\)$/\1/p' tb/run.sh)
partition_checkers=$(sed -n 's/^partition_checkers=\([0-9]*\)$/\1/p' tb/run.sh)
if [ -z "$top_bench" ] || [ -z "$partition_bench" ] || [ -z "$top_checkers" ] || [ -z "$partition_checkers" ]; then
  echo "error: no bench files in tb/run.sh"
  exit 1
fi

# Show that a run fails on a corrupted expected track
if [ $selftest -eq 1 ]; then
  cases=build/tb/poppy/selftest/cases
  rm -rf "$cases"
  mkdir -p "$cases"
  cp -r tests/cases/workload "$cases/"
  awk 'BEGIN { done = 0 } !done && /^[0-9a-fA-F]+$/ { last = substr($0, length($0), 1); n = index("0123456789abcdef", tolower(last)) - 1; $0 = substr($0, 1, length($0) - 1) substr("1032547698badcfe", n + 1, 1); done = 1 } { print }' \
    tests/cases/workload/expect_p1.hex > "$cases/workload/expect_p1.hex"
  if cmp -s tests/cases/workload/expect_p1.hex "$cases/workload/expect_p1.hex"; then
    echo "selftest: could not corrupt workload/expect_p1.hex"
    exit 1
  fi
  if tools/sim_bench.sh rtl/files_top.f gafftopsail_tb "$top_bench" +test=workload "+cases=$cases"; then
    echo "selftest: the workload run passed a corrupted expected track"
    exit 1
  fi
  if ! grep -q 'BENCH FAIL.*mismatch' "build/tb/poppy/gafftopsail_tb._test=workload._cases=${cases//\//_}.log"; then
    echo "selftest: the workload run failed for another reason"
    exit 1
  fi
  echo "selftest: the workload run fails on a corrupted expected track, as it must"
  exit 0
fi

# Run each run of both benches
passed=0
failed=0
for run in $top_runs; do
  if CHECKERS=$top_checkers tools/sim_bench.sh rtl/files_top.f gafftopsail_tb "$top_bench" "+test=$run"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
for run in $partition_runs; do
  if CHECKERS=$partition_checkers tools/sim_bench.sh rtl/files_partition.f fit_partition_tb "$partition_bench" "+test=$run"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "simulator: $passed passed, $failed failed"
[ $failed -eq 0 ]
