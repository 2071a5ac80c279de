#!/bin/bash
# Release RTL against RTL now:
#   rtl_equal.sh --build DIR --patch FILE [--jobs N] [--wall S] UNIT[:FILE...]...
#
# The base RTL is the RTL now with the patch taken back. Each unit is read
# from both, with its clock gates held open and scan_en taken off, every
# array mapped to flops, and proved equal register by register by Yosys's
# equivalence passes. With the hold proofs of the gates this shows that
# each unit's clocked behaviour is the base's. An input that a unit lost is
# held at zero in the base, and an output that it lost is proved zero there
# before it goes. A unit that needs more files
# names them after a colon, separated by colons. Any unproved signal, error
# or time-out fails the unit. The units run N at a time (default 1), each
# within S seconds of wall time (default 3600), and their results are
# printed in the order given.

cd "$(dirname "$0")/.."

build=build/checks/rtl_equal
patch_file=
units=
jobs=1
wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) units="$units $1"; shift ;;
  esac
done
if [ -z "$patch_file" ] || [ ! -f "$patch_file" ]; then
  echo "rtl equal: FAIL, no patch file '$patch_file'"
  exit 1
fi
patch_path=$(realpath "$patch_file")
rm -rf "$build"
mkdir -p "$build/base"
cp -r rtl "$build/base/rtl"
if ! (cd "$build/base" && patch -s -R -p1 < "$patch_path"); then
  echo "rtl equal: FAIL, the patch does not come off the RTL now"
  exit 1
fi

# ports of one direction in the first file that the second lacks
removed_ports() {
  local unit
  unit=$(basename "$3" .v)
  grep -o -E "^ *$1 +(wire|reg)? *(\[[^]]*\])? *[a-z_0-9]+" "$2" | awk '{print $NF}' | sort -u > "$build/$unit.ports_base"
  grep -o -E '^ *(input|output) +(wire|reg)? *(\[[^]]*\])? *[a-z_0-9]+' "$3" | awk '{print $NF}' | sort -u > "$build/$unit.ports_now"
  comm -23 "$build/$unit.ports_base" "$build/$unit.ports_now"
}

# one unit: its script, its proof and one line of result in DIR/UNIT.result
prove_unit() {
  local entry=$1
  local unit=${entry%%:*}
  local extra=
  if [ "$entry" != "$unit" ]; then
    extra=$(echo "${entry#*:}" | tr ':' ' ')
  fi
  base_files="$build/base/rtl/$unit.v formal/csir_clock_gate_open.v"
  now_files="rtl/$unit.v formal/csir_clock_gate_open.v"
  for file in $extra; do
    base_files="$base_files $build/base/rtl/$file.v"
    now_files="$now_files rtl/$file.v"
  done
  script=$build/$unit.ys
  cat > "$script" <<EOF
read_verilog -sv $base_files
hierarchy -top $unit
proc
flatten
memory_map
opt_clean -purge
EOF
  # inputs that the unit lost are taken as zero, which every driver of
  # them in the base gave, and outputs that it lost must have been zero
  for port in $(removed_ports input "$build/base/rtl/$unit.v" "rtl/$unit.v"); do
    echo "delete -port $unit/$port" >> "$script"
    echo "cd $unit" >> "$script"
    echo "connect -set $port 0" >> "$script"
    echo "cd .." >> "$script"
  done
  for port in $(removed_ports output "$build/base/rtl/$unit.v" "rtl/$unit.v"); do
    echo "sat -seq 1 -prove $port 0 -verify $unit" >> "$script"
    echo "delete -port $unit/$port" >> "$script"
  done
  if grep -q "input *wire *scan_en" "$build/base/rtl/$unit.v"; then
    echo "delete -port $unit/scan_en" >> "$script"
  fi
  cat >> "$script" <<EOF
rename $unit gold
design -stash gold
read_verilog -sv $now_files
hierarchy -top $unit
proc
flatten
EOF
  if grep -q "input *wire *scan_en" "rtl/$unit.v"; then
    echo "delete -port $unit/scan_en" >> "$script"
  fi
  cat >> "$script" <<EOF
memory_map
opt_clean -purge
rename $unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
EOF
  timeout "$wall" yosys -q -l "$build/$unit.log" "$script" > /dev/null 2>&1
  local status=$?
  local summary
  summary=$(grep -m 1 "Found [0-9]* \$equiv cells" "$build/$unit.log" | sed 's/^ *//')
  if [ $status -eq 0 ]; then
    echo "$unit: equal to the base ($summary)" > "$build/$unit.result"
  elif [ $status -eq 124 ]; then
    echo "$unit: FAIL, no answer within $wall s" > "$build/$unit.result"
  else
    local reason
    reason=$(grep -E '^ERROR' "$build/$unit.log" | tail -n 1)
    echo "$unit: FAIL, ${reason:-yosys ended with status $status} ($summary)" > "$build/$unit.result"
  fi
}

for entry in $units; do
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  prove_unit "$entry" &
done
wait

failed=0
for entry in $units; do
  unit=${entry%%:*}
  if [ -s "$build/$unit.result" ]; then
    cat "$build/$unit.result"
    grep -q ": equal to the base" "$build/$unit.result" || failed=1
  else
    echo "$unit: FAIL, no result"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "rtl equal: pass"
else
  echo "rtl equal: FAIL"
fi
exit $failed
