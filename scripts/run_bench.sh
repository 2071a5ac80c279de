#!/bin/sh
# Runs the top-level testbench in the simulator, or in Verilator with --verilator.
# Usage: scripts/run_bench.sh [--verilator] [TEST ...]. With no TEST it takes every
# run listed in designs/csir_top.json. Logs go to build/tb/ENGINE/run.TEST.log.
set -e

cd "$(dirname "$0")/.."

engine=sim
if [ "$1" = "--verilator" ]; then
  engine=verilator
  shift
fi
build=build/tb/$engine
mkdir -p "$build"

# Sources: kit cell models for the clock gate and clock multiplexer, the
# memory models, the RTL and the bench
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$build/csir_tb.f
{
  for part in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$part.v"
  done
  ls models/*.v rtl/*.v
  echo tb/csir_tb.sv
} > "$list"

# Runs, one line of plusargs each
runs=$build/runs.txt
python3 - "$@" > "$runs" <<'PY'
import json, sys
listed = json.load(open("designs/csir_top.json"))["bench"]["plusargs"]
wanted = sys.argv[1:]
for words in listed:
    name = words.split()[0].split("=", 1)[1]
    if not wanted or name in wanted:
        print(words)
for name in wanted:
    if not any(words.split()[0] == "+test=" + name for words in listed):
        print("+test=" + name)
PY

period=+period_ns=0.952
if [ "$engine" = "verilator" ]; then
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module csir_tb --prefix Vbench -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Mdir "$build/obj" -f "$list" > "$build/build.log" 2>&1
  make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
fi

# Four runs at a time, each in its own folder for the simulator's cache
while read -r words; do
  name=$(echo "$words" | sed 's/^+test=//; s/ +/,/g; s/=/-/g')
  if [ "$engine" = "verilator" ]; then
    echo "$build/obj/bench +verilator+seed+1 $words $period > $build/run.$name.log 2>&1"
  else
    echo "tools/bench_sim.sh $list $build/cache.$name $words $period > $build/run.$name.log 2>&1"
  fi
done < "$runs" | xargs -P 4 -I{} sh -c "{} || true"

passed=0
failed=0
while read -r words; do
  name=$(echo "$words" | sed 's/^+test=//; s/ +/,/g; s/=/-/g')
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/run.$name.log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    verdict=${verdict:-no verdict}
  fi
  echo "$name: $verdict"
done < "$runs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
