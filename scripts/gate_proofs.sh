#!/bin/sh
# Hold proofs of clock gates: gate_proofs.sh --build DIR UNIT... --cases CASE:UNIT...
#
# For each UNIT, formal/UNIT_gate.ys reads the RTL with the gate as a black
# box, scripts/gate_hold.py adds the hold assertions for the registers behind
# each gate under the environment module UNIT_gate_env, and
# formal/UNIT_gate.sby proves them. Every case then edits one file of a copy
# of rtl/ and formal/ with its sed scripts in tests/cases/CASE/ and must make
# the proof fail. An error, a time-out or a sed script that changes nothing
# counts as a failure.

cd "$(dirname "$0")/.."

build=build/checks/gates
units=
cases=
list=units
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --cases) list=cases; shift ;;
    *) if [ $list = units ]; then units="$units $1"; else cases="$cases $1"; fi; shift ;;
  esac
done
rm -rf "$build"
mkdir -p "$build"
failed=0

# one proof in a copy of the sources: prove COPY UNIT LOG
prove() {
  (
    cd "$1" || exit 3
    GATE_HOLD_READ=formal/$2_gate.ys GATE_HOLD_TOP=$2_gate_env GATE_HOLD_OUT=formal/$2_gate.il \
      timeout 600 yosys -q -y scripts/gate_hold.py || exit 3
    timeout 1800 sby -f -d run "formal/$2_gate.sby"
  ) > "$3" 2>&1
}

for unit in $units; do
  copy=$build/$unit
  mkdir -p "$copy"
  cp -r rtl formal scripts "$copy/"
  prove "$copy" "$unit" "$build/$unit.log"
  status=$?
  echo "$unit: $(grep 'gate_hold:' "$build/$unit.log" | tail -n 1 | sed 's/gate_hold: //'); $(tail -n 1 "$build/$unit.log")"
  [ $status -eq 0 ] || failed=1
done

for entry in $cases; do
  case_name=${entry%%:*}
  unit=${entry#*:}
  copy=$build/cases/$case_name
  mkdir -p "$copy"
  cp -r rtl formal scripts "$copy/"
  sed_scripts=$(ls tests/cases/"$case_name"/*.sed 2>/dev/null)
  if [ -z "$sed_scripts" ]; then
    echo "$case_name: FAIL, no sed script"
    failed=1
    continue
  fi
  for script in $sed_scripts; do
    name=$(basename "$script" .sed)
    file=$(ls "$copy"/rtl/"$name".* "$copy"/formal/"$name".* 2>/dev/null)
    original=${file#"$copy"/}
    if [ ! -f "$file" ]; then
      echo "$case_name: FAIL, no single file for $script"
      failed=1
      continue 2
    fi
    if ! sed -f "$script" "$original" > "$file" || cmp -s "$original" "$file"; then
      echo "$case_name: FAIL, $script changes nothing"
      failed=1
      continue 2
    fi
  done
  prove "$copy" "$unit" "$build/$case_name.log"
  status=$?
  if [ $status -eq 2 ]; then
    echo "$case_name: fails as it should: $(grep -m 1 'failed assertion' "$build/$case_name.log" | sed 's/.*failed assertion //')"
  else
    echo "$case_name: FAIL, expected the proof to fail: $(tail -n 1 "$build/$case_name.log")"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "gate proofs: pass"
else
  echo "gate proofs: FAIL"
fi
exit $failed
