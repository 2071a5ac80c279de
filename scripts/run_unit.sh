#!/bin/sh
# Runs the unit testbench tests/unit/NAME_tb.sv with the sources in tests/unit/NAME.f.
# Usage: scripts/run_unit.sh NAME [+plusarg ...]; LANES=4..8 picks the lane count.
set -e

cd "$(dirname "$0")/.."

name=$1
shift

if [ ! -f "tests/unit/$name.f" ]; then
  echo "FAIL: no file list tests/unit/$name.f" >&2
  exit 1
fi

exec tools/unit_sim.sh "${name}_tb" "tests/unit/$name.f" "$@"
