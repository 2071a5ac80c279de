#!/bin/sh
# Compiles and runs one unit testbench: unit_sim.sh TOP FILELIST [+plusarg ...]
# LANES sets the testbench parameter, SEED the random seed, BUILD the work folder.
set -e

top=$1
list=$2
shift 2

build=${BUILD:-build/unit/$top}
mkdir -p "$build"

exec poppy sim --top "$top" -GLANES="${LANES:-4}" --seed "${SEED:-1}" --threads 4 \
  --cache "$build" -f "$list" "$@"
