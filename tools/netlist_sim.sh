#!/bin/sh
# Compiles and runs one four-state simulation: netlist_sim.sh TOP CACHE FILELIST [+define+... +plusarg ...]
# Timing checks and specify paths are off, so a layout netlist runs in zero
# delay from unknown flops. SIM_THREADS sets the simulator's threads.
set -e

top=$1
cache=$2
list=$3
shift 3

mkdir -p "$cache"

exec poppy sim --top "$top" --seed "${SEED:-1}" --threads "${SIM_THREADS:-3}" --cache "$cache" -nospecify -f "$list" "$@"
