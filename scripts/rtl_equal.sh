#!/bin/bash
# Release RTL against RTL now: rtl_equal.sh --build DIR --patch FILE UNIT[:FILE...]...
#
# The base RTL is the RTL now with the patch taken back. Each unit is read
# from both, with its clock gates held open and scan_en taken off, every
# array mapped to flops, and proved equal register by register by Yosys's
# equivalence passes. With the hold proofs of the gates this shows that
# each unit's clocked behaviour is the base's. An input that a unit lost is
# held at zero in the base, and an output that it lost is proved zero there
# before it goes. A unit that needs more files
# names them after a colon, separated by colons. Any unproved signal, error
# or time-out fails the unit.

cd "$(dirname "$0")/.."

build=build/checks/rtl_equal
patch_file=
units=
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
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
  grep -o -E "^ *$1 +(wire|reg)? *(\[[^]]*\])? *[a-z_0-9]+" "$2" | awk '{print $NF}' | sort -u > "$build/ports_base"
  grep -o -E '^ *(input|output) +(wire|reg)? *(\[[^]]*\])? *[a-z_0-9]+' "$3" | awk '{print $NF}' | sort -u > "$build/ports_now"
  comm -23 "$build/ports_base" "$build/ports_now"
}

failed=0
for entry in $units; do
  unit=${entry%%:*}
  extra=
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
  timeout 1800 yosys -q -l "$build/$unit.log" "$script" > /dev/null 2>&1
  status=$?
  summary=$(grep -m 1 "Found [0-9]* \$equiv cells" "$build/$unit.log" | sed 's/^ *//')
  if [ $status -eq 0 ]; then
    echo "$unit: equal to the base ($summary)"
  else
    echo "$unit: FAIL, $(grep -m 1 -E 'ERROR|unproven' "$build/$unit.log" | sed 's/^ *//') ($summary)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "rtl equal: pass"
else
  echo "rtl equal: FAIL"
fi
exit $failed
