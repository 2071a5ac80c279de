#!/bin/sh
# Runs a netlist in the testbench and writes the activity of the nets in one
# scope as SAIF: activity_sim.sh TOP CACHE FILELIST SAIF SCOPE [+plusarg ...]
# Timing checks and specify paths are off. SIM_THREADS sets the simulator's
# threads.
set -e

top=$1
cache=$2
list=$3
saif=$4
scope=$5
shift 5

mkdir -p "$cache"

exec poppy sim --top "$top" --seed "${SEED:-1}" --threads "${SIM_THREADS:-3}" --cache "$cache" -nospecify -f "$list" \
  --activity "$saif" --activity-scope "$scope" "$@"
