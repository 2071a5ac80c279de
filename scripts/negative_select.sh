#!/bin/sh
# Verilator's reading of a negative indexed part-select: negative_select.sh [--rtl FILE] [--build DIR]
#
# The module is written out as sign-off's mutant flow writes the slice, by
# Yosys after proc, flatten and wreduce. The check passes while Verilator
# still misreads that Verilog: the RTL and the written Verilog in Icarus must
# pass the bench, and the written Verilog in Verilator must fail it. Once it
# fails, the slice units under [[mutants.keep]] can draw mutants again.

cd "$(dirname "$0")/.."

rtl=tests/cases/negative_select/half_load.v
bench=tests/cases/negative_select/half_load_tb.sv
build=build/checks/negative_select
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "FAIL negative_select: unknown option $1"; exit 1 ;;
  esac
done
rm -rf "$build"
mkdir -p "$build"
if [ ! -f "$rtl" ]; then
  echo "FAIL negative_select: no $rtl"
  exit 1
fi

# written Verilog, through the same passes and JSON as the mutant flow
cat > "$build/read.ys" <<EOF
read_slang --top half_load --single-unit $rtl
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
write_json $build/half_load.json
EOF
if ! yosys -q -s "$build/read.ys" > "$build/read.log" 2>&1 \
  || ! yosys -q -p "read_json $build/half_load.json; pmuxtree; bwmuxmap; write_verilog -noattr $build/written.v" \
    > "$build/write.log" 2>&1; then
  echo "FAIL negative_select: Yosys stopped, logs in $build"
  exit 1
fi
grep -n '\$signed(.*+:' "$build/written.v" | sed 's/^/written.v:/'

# A run gives PASS, FAIL or its failure to build or finish.
verilator_run() {
  name=$1
  source=$2
  if ! verilator --binary --timing -Wno-fatal -Wno-lint --top-module half_load_tb \
      --Mdir "$build/obj_$name" -o sim "$bench" "$source" > "$build/$name.build.log" 2>&1; then
    echo "no build"
    return
  fi
  timeout 60 "$build/obj_$name/sim" > "$build/$name.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 | sed 's/^BENCH //' | grep . || echo "no verdict"
}

icarus_run() {
  name=$1
  source=$2
  if ! iverilog -g2012 -o "$build/$name.vvp" "$bench" "$source" > "$build/$name.build.log" 2>&1; then
    echo "no build"
    return
  fi
  timeout 60 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 | sed 's/^BENCH //' | grep . || echo "no verdict"
}

rtl_verilator=$(verilator_run rtl_verilator "$rtl")
written_icarus=$(icarus_run written_icarus "$build/written.v")
written_verilator=$(verilator_run written_verilator "$build/written.v")
echo "RTL in Verilator: $rtl_verilator"
echo "written Verilog in Icarus: $written_icarus"
echo "written Verilog in Verilator: $written_verilator"
grep '^samples' "$build/written_verilator.log"

if [ "$rtl_verilator" != PASS ] || [ "$written_icarus" != PASS ]; then
  echo "FAIL negative_select: the bench does not pass on the RTL and the written Verilog"
  exit 1
fi
if [ "$written_verilator" != FAIL ]; then
  echo "FAIL negative_select: Verilator read the written Verilog right ($written_verilator)"
  exit 1
fi
echo "pass negative_select: Verilator misreads the written part-select"
