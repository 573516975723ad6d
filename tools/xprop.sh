#!/usr/bin/env bash
# Four-state run in Poppy

set -u

if [ $# -lt 4 ]; then
  echo "usage: tools/xprop.sh rtl|netlist FILES.f TOP LOG  (SEED, TIMEOUT_S from the environment)"
  exit 2
fi
kind=$1
list=$2
top=$3
log=$4
seed=${SEED:-1}
budget=${TIMEOUT_S:-1200}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if ! command -v poppy > /dev/null; then
  echo "error: poppy not found"
  exit 1
fi
for file in "$list" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "error: $file not found"
    exit 1
  fi
done
mkdir -p "$(dirname "$log")"

# Netlists take the kit's cell models without their timing
options=(--timescale 1ns/1ps -DFUNCTIONAL --threads 4 --seed "$seed" --top "$top"
  -y "$sram_models" +libext+.v "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
case $kind in
  rtl) options+=(tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv) ;;
  netlist) options+=(-nospecify "$cell_dir/sg13g2_udp.v" "$cell_dir/sg13g2_stdcell.v") ;;
  *) echo "error: unknown kind $kind"; exit 2 ;;
esac

echo "poppy sim $top, $kind from $list (seed $seed)"
timeout "$budget" poppy sim "${options[@]}" -f "$list" > "$log" 2>&1
code=$?
if [ $code -eq 124 ]; then
  echo "error: poppy ran past $budget s, see $log"
  exit 1
fi
if [ $code -ne 0 ]; then
  grep -m 5 -i 'error' "$log"
  echo "error: poppy exit $code, see $log"
  exit 1
fi
exit 0
