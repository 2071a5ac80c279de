#!/bin/bash
# Hold proofs of clock gates: gate_proofs.sh --build DIR [--jobs N] UNIT... --cases CASE:UNIT...
#
# For each UNIT, formal/UNIT_gate.ys reads the RTL with the gate as a black
# box, scripts/gate_hold.py adds the hold assertions for the registers behind
# each gate under the environment module UNIT_gate_env, and
# formal/UNIT_gate.sby proves them. A proof with tasks (one a gate) runs
# them one after another and fails at the first that fails. Every case then
# edits one file of a copy of rtl/ and formal/ with its sed scripts in
# tests/cases/CASE/ and must make the proof fail. An error, a time-out or a
# sed script that changes nothing counts as a failure.

cd "$(dirname "$0")/.."

build=build/checks/gates
jobs=1
units=
cases=
list=units
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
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
    tasks=$(sby --dumptasks "formal/$2_gate.sby") || exit 3
    if [ -z "$tasks" ]; then
      timeout 1800 sby -f -d run "formal/$2_gate.sby"
      exit
    fi

    # tasks in their order within the same 1,800 s, up to the first that fails
    end=$((SECONDS + 1800))
    for task in $tasks; do
      [ $SECONDS -lt $end ] || exit 124
      timeout $((end - SECONDS)) sby -f -d "run_$task" "formal/$2_gate.sby" "$task" || exit
    done
  ) > "$3" 2>&1
}

# each proof and case writes its line and status to files of its own
check_unit() {
  unit=$1
  copy=$build/$unit
  mkdir -p "$copy"
  cp -r rtl formal scripts "$copy/"
  prove "$copy" "$unit" "$build/$unit.log"
  status=$?
  echo "$unit: $(grep 'gate_hold:' "$build/$unit.log" | tail -n 1 | sed 's/gate_hold: //'); $(tail -n 1 "$build/$unit.log")" > "$build/$unit.line"
  [ $status -eq 0 ]
}

check_case() {
  case_name=${1%%:*}
  unit=${1#*:}
  copy=$build/cases/$case_name
  mkdir -p "$copy"
  cp -r rtl formal scripts "$copy/"
  sed_scripts=$(ls tests/cases/"$case_name"/*.sed 2>/dev/null)
  if [ -z "$sed_scripts" ]; then
    echo "$case_name: FAIL, no sed script" > "$build/$case_name.line"
    return 1
  fi
  for script in $sed_scripts; do
    name=$(basename "$script" .sed)
    file=$(ls "$copy"/rtl/"$name".* "$copy"/formal/"$name".* 2>/dev/null)
    original=${file#"$copy"/}
    if [ ! -f "$file" ]; then
      echo "$case_name: FAIL, no single file for $script" > "$build/$case_name.line"
      return 1
    fi
    if ! sed -f "$script" "$original" > "$file" || cmp -s "$original" "$file"; then
      echo "$case_name: FAIL, $script changes nothing" > "$build/$case_name.line"
      return 1
    fi
  done
  prove "$copy" "$unit" "$build/$case_name.log"
  status=$?
  if [ $status -eq 2 ]; then
    echo "$case_name: fails as it should: $(grep -m 1 'failed assertion' "$build/$case_name.log" | sed 's/.*failed assertion //')" > "$build/$case_name.line"
    return 0
  fi
  echo "$case_name: FAIL, expected the proof to fail: $(tail -n 1 "$build/$case_name.log")" > "$build/$case_name.line"
  return 1
}

# at most $jobs at a time
running=0
for entry in $units $cases; do
  if [ $running -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  case $entry in
    *:*) check_case "$entry" & ;;
    *) check_unit "$entry" & ;;
  esac
  running=$((running + 1))
done
wait

for entry in $units $cases; do
  line=$build/${entry%%:*}.line
  if [ -f "$line" ]; then
    cat "$line"
  else
    echo "${entry%%:*}: FAIL, no result"
    failed=1
  fi
  case $(cat "$line" 2>/dev/null) in
    *": fails as it should"*) ;;
    *"DONE (PASS, rc=0)") ;;
    *) failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "gate proofs: pass"
else
  echo "gate proofs: FAIL"
fi
exit $failed
