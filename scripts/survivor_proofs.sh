#!/bin/sh
# Proofs behind written survivor reasons: survivor_proofs.sh --build DIR PROOF... --cases CASE:PROOF...
#
# Every proof in formal/ must pass. Every case then edits one file of a copy
# of rtl/, formal/ and models/ with its sed scripts in tests/cases/CASE/ and
# must make its proof end in FAIL, which shows that the proof can fail. An
# error, a time-out or a sed script that changes nothing counts as a failure.

cd "$(dirname "$0")/.."

build=build/checks/survivors
proofs=
cases=
list=proofs
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --cases) list=cases; shift ;;
    *) if [ $list = proofs ]; then proofs="$proofs $1"; else cases="$cases $1"; fi; shift ;;
  esac
done
rm -rf "$build"
mkdir -p "$build"
failed=0

# proofs on the RTL as it stands
for proof in $proofs; do
  sby -f -d "$build/$proof" "formal/$proof.sby" > "$build/$proof.log" 2>&1
  status=$?
  echo "$proof: $(tail -n 1 "$build/$proof.log")"
  [ $status -eq 0 ] || failed=1
done

# cases, each expected to fail
for entry in $cases; do
  case_name=${entry%%:*}
  proof=${entry#*:}
  copy=$build/cases/$case_name
  mkdir -p "$copy"
  cp -r rtl formal models "$copy/"
  scripts=$(ls tests/cases/"$case_name"/*.sed 2>/dev/null)
  if [ -z "$scripts" ]; then
    echo "$case_name: FAIL, no sed script"
    failed=1
    continue
  fi
  for script in $scripts; do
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
  (cd "$copy" && sby -f -d run "formal/$proof.sby") > "$build/$case_name.log" 2>&1
  status=$?
  if [ $status -eq 2 ]; then
    echo "$case_name: fails as it should: $(grep -m 1 'failed assertion' "$build/$case_name.log" | sed 's/.*failed assertion //')"
  else
    echo "$case_name: FAIL, expected the proof to fail: $(tail -n 1 "$build/$case_name.log")"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "survivor proofs: pass"
else
  echo "survivor proofs: FAIL"
fi
exit $failed
