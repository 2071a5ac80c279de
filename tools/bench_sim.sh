#!/bin/sh
# Compiles and runs the top-level testbench once: bench_sim.sh FILELIST BUILD [+plusarg ...]
# SEED sets the random seed.
set -e

list=$1
build=$2
shift 2

mkdir -p "$build"

exec poppy sim --top csir_tb --seed "${SEED:-1}" --threads 4 --cache "$build" -f "$list" "$@"
