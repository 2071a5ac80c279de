#!/bin/sh
# Four-state reset check of the RTL: reset_x.sh [--rtl DIR] [--build DIR]

cd "$(dirname "$0")/.."

rtl=rtl
build=build/reset_x
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "FAIL reset_x: unknown option $1"; exit 1 ;;
  esac
done
mkdir -p "$build"
if [ ! -f "$rtl/csir_top.v" ]; then
  echo "FAIL reset_x: no $rtl/csir_top.v"
  echo "reset_x: 0 passed, 1 failed"
  exit 1
fi

# kit cells behind the clock gate and clock multiplexer wrappers, memory
# models, RTL and bench
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$build/reset_x.f
{
  for part in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$part.v"
  done
  ls models/*.v
  ls "$rtl"/*.v
  echo scripts/reset_x_tb.sv
} > "$list" || { echo "FAIL reset_x: no file list"; exit 1; }

passed=0
failed=0
for order in joint core register; do
  log=$build/reset_x.$order.log
  timeout 1800 tools/netlist_sim.sh reset_x_tb "$build/cache" "$list" "+order=$order" > "$log" 2>&1
  status=$?
  grep "^FAIL\|^pass" "$log"
  if [ $status -eq 0 ] && grep -q "^pass reset_x $order:" "$log" && grep -q "^reset_x bench: done, 0 failures" "$log"; then
    passed=$((passed + 1))
  else
    [ $status -eq 0 ] || echo "FAIL reset_x $order: simulation exit $status, log $log"
    failed=$((failed + 1))
  fi
done
echo "reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ]
