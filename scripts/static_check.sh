#!/bin/sh
# Static-channel stitching: static_check.sh [--build DIR] [--cases DIR] CASE ...
#
# The model tests of the named cases must pass, and each case's testbench
# run must match every record with expect.hex and meet the stitch bounds from
# the fifth record on, with the figures of every record printed.

cd "$(dirname "$0")/.."

build=build/checks/static
cases=tests/cases
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    -*) echo "FAIL static: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "FAIL static: no case named"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# Model tests of the named cases, selected by their parameter in brackets,
# since one case's name can start another's (static_turned_order).
start=$(date +%s)
selection=$(echo "$@" | sed 's/[^ ][^ ]*/[&]/g; s/ / or /g')
python3 -m pytest -q -s -rx -p no:cacheprovider -k "$selection" tests/model > "$build/model.log" 2>&1
status=$?
grep -oE 'static_[a-z_]+ record [0-9]+ .*' "$build/model.log" | sed 's/^/model: /'
summary=$(tail -n 1 "$build/model.log")
# a static case marked as a listed miss still fails this check
if [ $status -eq 0 ] && echo "$summary" | grep -q xfailed; then
  grep -E '^XFAIL ' "$build/model.log" | sed 's/ - .*//'
  echo "FAIL model tests in $(( $(date +%s) - start )) s: $summary, listed misses"
  failed=$((failed + 1))
elif [ $status -eq 0 ]; then
  echo "pass model tests in $(( $(date +%s) - start )) s: $summary"
  passed=$((passed + 1))
else
  grep -E '^(FAILED|ERROR) ' "$build/model.log" | sed 's/ - .*//'
  echo "FAIL model tests in $(( $(date +%s) - start )) s: $summary"
  failed=$((failed + 1))
fi

# Sources as the top-level bench reads them: kit cell models for the clock
# gate and clock multiplexer, the memory models, the RTL and the bench
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$build/csir_tb.f
{
  for part in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$part.v"
  done
  ls models/*.v rtl/*.v
  echo tb/csir_tb.sv
} > "$list"

# one run a case, one after the other
for name in "$@"; do
  log=$build/run.$name.log
  start=$(date +%s)
  tools/bench_sim.sh "$list" "$build/cache.$name" +test="$name" +cases_dir="$cases" +period_ns=0.952 > "$log" 2>&1
  seconds=$(( $(date +%s) - start ))
  grep -E "^stitch $name record " "$log" | sed 's/^/bench: /'

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  shown=$(grep -c 'ERROR: ' "$log")
  bounds=$(grep -c 'ERROR: stitch bound: ' "$log")
  differ=$(grep -c 'ERROR: .* differs' "$log")
  checked=$(sed -n "s/^\[[0-9]*\] $name: \([0-9]*\) records checked.*/\1/p" "$log" | tail -n 1)
  figures=$(grep -c "^stitch $name record " "$log")
  if [ -z "$verdict" ]; then
    result="FAIL $name: no verdict"
  elif [ "$verdict" != "BENCH PASS" ]; then
    result="FAIL $name: $verdict, of which $bounds on the stitch bounds, ${checked:-no} records checked, $differ differing from expect.hex"
    grep 'ERROR: ' "$log" | head -n 5
  elif [ "$shown" -ne 0 ] || [ "$bounds" -ne 0 ]; then
    result="FAIL $name: BENCH PASS with $shown errors shown"
  elif [ -z "$checked" ] || [ "$checked" -le 4 ] || [ "$figures" -ne "$checked" ]; then
    result="FAIL $name: ${checked:-no} records checked and $figures with figures"
  else
    result="pass $name: $checked records match expect.hex and meet the stitch bounds"
  fi
  case $result in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "$result ($seconds s)"
done

echo "static: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
