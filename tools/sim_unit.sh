#!/usr/bin/env bash
# Four-state unit bench run in Poppy

set -u

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_unit.sh FILES.f TOP LOG [+plusarg ...]  (SEED from the environment)"
  exit 2
fi
list=$1
top=$2
log=$3
shift 3
seed=${SEED:-1}

if ! command -v poppy > /dev/null; then
  echo "error: poppy not found"
  exit 1
fi
if [ ! -f "$list" ]; then
  echo "error: $list not found"
  exit 1
fi
mkdir -p "$(dirname "$log")"

echo "poppy sim $top $* (seed $seed)"
timeout 300 poppy sim --timescale 1ns/1ps --top "$top" --seed "$seed" -f "$list" "$@" > "$log" 2>&1
code=$?

# Pass only on exit 0 with BENCH PASS last, since registers start unknown
last=$(grep -v -E '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "PASS $top $*"
  exit 0
fi
grep -m 3 'FAIL' "$log" || tail -5 "$log"
echo "FAIL $top $* (exit $code, see $log)"
exit 1
