#!/usr/bin/env bash
# Floorplan check cases
set -uo pipefail
cd "$(dirname "$0")/../.."

passed=0
failed=0
cases=tests/cases/floorplan

# Expect the misses of a macro turned on its side
echo "case rotated_macro: a context SRAM turned to R90 in a copy of the placed lane, cells left out"
output=$(python3 scripts/check_floorplan.py --level hfc_lane --def $cases/rotated_macro.def --plan $cases/rotated_macro.json)
status=$?
echo "$output" | grep '^FAIL'
missing=0
while read -r line; do
  grep -qxF "$line" <<<"$output" || { echo "missing: $line"; missing=1; }
done < $cases/rotated_macro.expect
if [ $status -eq 1 ] && [ $missing -eq 0 ]; then
  echo "rotated_macro: failed as expected"
  passed=$((passed + 1))
else
  echo "rotated_macro: exit $status, expected 1 with the lines of rotated_macro.expect"
  failed=$((failed + 1))
fi

# Expect a refusal of a layout cut off before its components
echo "case truncated: the head of the same copy, cut off in its rows"
python3 scripts/check_floorplan.py --level hfc_lane --def $cases/truncated.def --plan $cases/rotated_macro.json
status=$?
if [ $status -eq 2 ]; then
  echo "truncated: refused as expected"
  passed=$((passed + 1))
else
  echo "truncated: exit $status, expected 2"
  failed=$((failed + 1))
fi

# Expect the placed lane, where one is built, to pass
if [ -f build/hfc_lane/placed.def ]; then
  echo "case placed lane: build/hfc_lane/placed.def"
  if python3 scripts/check_floorplan.py --level hfc_lane; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
