#!/bin/sh
# MAC lane against the release 1.1 lane: lane_shift_equiv.sh --build DIR [CASE...]
#
# Proves formal/csir_mac_lane_shift.ys on the RTL as it stands. Every case
# then edits a copy of rtl/ and formal/ with its sed scripts in
# tests/cases/CASE/ and must make the proof fail. An error other than an
# unproven pair, or a sed script that changes nothing, counts as a failure.

cd "$(dirname "$0")/.."

build=build/checks/lane_shift
if [ "$1" = "--build" ]; then
  build=$2
  shift 2
fi
rm -rf "$build"
mkdir -p "$build"
failed=0

# one proof in a folder holding rtl/ and formal/: prove FOLDER LOG
prove() {
  (cd "$1" && timeout 600 yosys -q -l equiv.log formal/csir_mac_lane_shift.ys) > "$2" 2>&1
  status=$?
  cat "$1/equiv.log" >> "$2" 2>/dev/null
  return $status
}

mkdir -p "$build/rtl_now"
cp -r rtl formal "$build/rtl_now/"
prove "$build/rtl_now" "$build/csir_mac_lane_shift.log"
status=$?
echo "csir_mac_lane_shift: $(grep -m 1 'Of those cells' "$build/csir_mac_lane_shift.log" | sed 's/^ *//')"
[ $status -eq 0 ] || { echo "csir_mac_lane_shift: FAIL"; failed=1; }

for case_name in "$@"; do
  copy=$build/cases/$case_name
  mkdir -p "$copy"
  cp -r rtl formal "$copy/"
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
  prove "$copy" "$build/$case_name.log"
  if grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$build/$case_name.log"; then
    echo "$case_name: fails as it should: $(grep -m 1 'Found a total of' "$build/$case_name.log")"
  else
    echo "$case_name: FAIL, expected unproven pairs: $(tail -n 1 "$build/$case_name.log")"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "lane shift equivalence: pass"
else
  echo "lane shift equivalence: FAIL"
fi
exit $failed
