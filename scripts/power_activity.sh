#!/bin/sh
# Activity of u_slice0 on the workload, from a slice layout netlist in every
# slice of the top-level testbench: power_activity.sh NETLIST BUILD
# It writes BUILD/activity.saif and fails unless the bench passes.
set -e

cd "$(dirname "$0")/.."

netlist=$1
build=$(realpath -m "$2")
mkdir -p "$build"

# The kit's simulation models exist for RVT only, so every flavour takes them.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$build/csir_slice.v"

# cell models, memories, the netlist, the rest of the RTL and the bench
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$build/activity_sources.f
{
  for part in AO OA SIMPLE INVBUF; do
    echo "-v $cells/asap7sc7p5t_${part}_RVT_TT_201020.v"
  done
  echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $cells/empty.v"
  ls "$PWD"/models/*.v
  echo "$build/csir_slice.v"
  ls "$PWD"/rtl/*.v | grep -v '/csir_slice\.v$'
  echo "$PWD/tb/csir_tb.sv"
} > "$list"

log=$build/activity_sim.log
SIM_THREADS=${SIM_THREADS:-4} tools/activity_sim.sh csir_tb "$build/cache" "$list" "$build/activity.saif" csir_tb.dut.u_slice0 \
  +test=workload +period_ns=0.952 > "$log" 2>&1 || { tail -5 "$log"; echo "power_activity: the simulation failed"; exit 1; }
grep -v 'has no time unit' "$log" | grep -E '^(FIGURE|BENCH|\[)' || true
grep -q '^BENCH PASS' "$log" || { echo "power_activity: no BENCH PASS in $log"; exit 1; }
if grep -q '^BENCH FAIL' "$log"; then
  echo "power_activity: BENCH FAIL in $log"
  exit 1
fi
echo "power_activity: $(grep -c '^(INSTANCE' "$build/activity.saif") scopes in $build/activity.saif"
