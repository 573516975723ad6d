#!/usr/bin/env bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step "model self-tests" make -s model-test
step "precision of status-0 tracks against least squares" make -s precision-study
step "precision study fails with each precision rule turned off" make -s precision-study-selftest
step "sign-off lock, design, bench, mutants and coverage, partition" \
  signoff run signoff/fit_partition.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-fit_partition
step "sign-off lock, design, bench, mutants and coverage, top" \
  signoff run signoff/gafftopsail.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-gafftopsail
step "testbench runs in the four-state simulator" make -s bench-sim
step "four-state runs fail a corrupted track" make -s bench-sim-selftest
step "synthesis, partition" make -s synth-fit_partition
step "synthesis, top" make -s synth-gafftopsail
step "partition through global placement" make -s build/fit_partition/4_gplace.odb
step "equivalence of the placed partition" make -s equivalence-fit_partition FIT_PARTITION_PLACED=build/fit_partition/4_gplace.v
step "early sign-off, partition" make -s early-fit_partition
step "early sign-off, top" make -s early-gafftopsail
step "floorplan check, partition" make -s check-floorplan-fit_partition
step "floorplan check fails a turned and a stacked SRAM" make -s check-floorplan-selftest
step "kit deck judge fails a marker, a stopped run and a bad database" make -s check-kit-deck-selftest
step "edge GDS comparison fails a narrow band and a left-out inside" make -s check-edge-gds-selftest

if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
