#!/usr/bin/env bash
# Four-state bench run in Poppy

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_bench.sh FILES.f TOP 'BENCH.sv ...' [+test=NAME ...]  (SEED, PERIOD_NS, CHECKERS from the environment)"
  exit 2
fi
list=$1
top=$2
bench=$3
shift 3

# CHECKERS: the number of checkers that must print that they started (tb/run.sh's count)
checkers=${CHECKERS:-}
seed=${SEED:-1}
period=${PERIOD_NS:-8.3166}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
folder=build/tb/poppy
mkdir -p "$folder"

for file in "$list" $bench; do
  if [ ! -f "$file" ]; then
    echo "error: $file not found"
    exit 1
  fi
done

# Take the SRAM models from the kit
models=()
if [ -d "$sram_models" ]; then
  models=(-y "$sram_models" +libext+.v "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

name=$top$(printf '.%s' "$@" | tr -c 'A-Za-z0-9_.=\n' '_')
log=$folder/$name.log
echo "poppy sim $top $* (seed $seed)"
poppy sim --timescale 1ns/1ps -DFUNCTIONAL --threads 4 --top "$top" --seed "$seed" \
  -f "$list" "${models[@]}" tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv $bench "$@" "+period_ns=$period" > "$log" 2>&1
code=$?

# Pass only on exit 0 with BENCH PASS last, as registers and memories start unknown
last=$(grep -v -E '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
started=$(grep -c '^checker: ' "$log")
if [ -n "$checkers" ] && [ "$started" -ne "$checkers" ]; then
  echo "FAIL $top $* ($started of the $checkers checkers started, see $log)"
  exit 1
fi
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "PASS $top $*"
  exit 0
fi
grep -m 1 'BENCH FAIL' "$log" || tail -5 "$log"
echo "FAIL $top $* (exit $code, see $log)"
exit 1
