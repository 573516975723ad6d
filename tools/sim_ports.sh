#!/usr/bin/env bash
# Bench build and run for the mutant-survivor check, in Verilator (two-state) or Poppy
# (four-state)
#
#   tools/sim_ports.sh build KIND FOLDER TOP FILES.f
#   tools/sim_ports.sh run KIND FOLDER TOP LOG SEED [+plusarg ...]
#
# KIND is two-state (Verilator) or four-state (Poppy). In two-state runs every register and
# memory that no reset sets starts at 0, or at all ones with REGISTERS_START=1, as in the
# sign-off command's two bench runs; never at random values, which Verilator draws per
# module, so that a patched copy of a module would start from other values than the
# clean one. In four-state runs they start unknown. FILES.f lists every source, bench
# included; the kit's SRAM models are added here. build leaves the program (two-state) or
# the checked file list (four-state) in FOLDER; run runs it with the seed (the simulator's
# own) and the plusargs. Both end with the simulator's exit code, 124 on the time-out
# (TIMEOUT_S, 300 s by default).

set -u
cd "$(dirname "$0")/.."

usage="usage: tools/sim_ports.sh build KIND FOLDER TOP FILES.f | run KIND FOLDER TOP LOG SEED [+plusarg ...]"
[ $# -ge 5 ] || { echo "$usage"; exit 2; }
action=$1
kind=$2
folder=$3
top=$4
shift 4
budget=${TIMEOUT_S:-300}
build_jobs=${BUILD_JOBS:-4}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_core=$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v

case $kind in
  two-state) command -v verilator > /dev/null || { echo "error: verilator not found"; exit 1; } ;;
  four-state) command -v poppy > /dev/null || { echo "error: poppy not found"; exit 1; } ;;
  *) echo "error: unknown kind $kind"; exit 2 ;;
esac
[ -f "$sram_core" ] || { echo "error: $sram_core not found"; exit 1; }

case $action in
  build)
    list=$1
    [ -f "$list" ] || { echo "error: $list not found"; exit 1; }
    mkdir -p "$folder"
    cp "$list" "$folder/files.f"
    if [ "$kind" = two-state ]; then
      rm -rf "$folder/obj"
      timeout "$budget" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module "$top" -j "$build_jobs" --Mdir "$folder/obj" -o bench \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -f "$folder/files.f" -y "$sram_models" "$sram_core" > "$folder/build.log" 2>&1
      code=$?
      [ $code -eq 0 ] && [ -x "$folder/obj/bench" ] || { grep -m 5 '%Error' "$folder/build.log"; [ $code -ne 0 ] || code=1; }
    else
      timeout "$budget" poppy sim --lint-only --timescale 1ns/1ps -DFUNCTIONAL --top "$top" \
        -f "$folder/files.f" -y "$sram_models" +libext+.v "$sram_core" > "$folder/build.log" 2>&1
      code=$?
      [ $code -eq 0 ] || grep -m 5 -i 'error' "$folder/build.log"
    fi
    exit $code
    ;;
  run)
    [ $# -ge 2 ] || { echo "$usage"; exit 2; }
    log=$1
    seed=$2
    shift 2
    mkdir -p "$(dirname "$log")"
    if [ "$kind" = two-state ]; then
      [ -x "$folder/obj/bench" ] || { echo "error: $folder/obj/bench not built"; exit 1; }
      start=${REGISTERS_START:-0}
      case $start in 0|1) ;; *) echo "error: REGISTERS_START must be 0 or 1"; exit 2 ;; esac
      timeout "$budget" "$folder/obj/bench" "+verilator+seed+$seed" "+verilator+rand+reset+$start" "$@" > "$log" 2>&1
    else
      [ -f "$folder/files.f" ] || { echo "error: $folder/files.f not built"; exit 1; }
      timeout "$budget" poppy sim --timescale 1ns/1ps -DFUNCTIONAL --threads 1 --top "$top" --seed "$seed" \
        -f "$folder/files.f" -y "$sram_models" +libext+.v "$sram_core" "$@" > "$log" 2>&1
    fi
    exit $?
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac
