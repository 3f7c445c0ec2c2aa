#!/usr/bin/env bash
# Hand-off constraints check cases
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${HANDOFF_CASES_OUT:-build/handoff_check/cases}
passed=0
failed=0
rm -rf "$OUT"
mkdir -p "$OUT"

# Expect a command to end with a given status and print every given line
expect() {
  local name=$1 status=$2
  shift 2
  local messages=()
  while [ "$1" != "--" ]; do
    messages+=("$1")
    shift
  done
  shift
  echo "case $name"
  "$@" > "$OUT/$name.log" 2>&1
  local actual=$?
  grep -E '^(FAIL|HANDOFF SDC)' "$OUT/$name.log"
  local missing=0
  for message in "${messages[@]}"; do
    if ! grep -qF -- "$message" "$OUT/$name.log"; then
      echo "missing: $message"
      missing=1
    fi
  done
  if [ "$status" = "$actual" ] && [ $missing -eq 0 ]; then
    echo "$name: exit $actual as expected"
    passed=$((passed + 1))
  else
    echo "$name: exit $actual, expected $status with the lines above, log in $OUT/$name.log"
    failed=$((failed + 1))
  fi
}

cases=tests/cases/handoff
check() {
  python3 tests/handoff/check_sdc.py --level small_block --modes func --corners SS "$@"
}

# Load a stand-alone file and one whose clock gate is held open, which OpenSTA leaves untimed, then
# refuse one that sources the helper, one that reaches a parent folder, one that calls the helper
# without it, one that leaves the clock ideal and one that names a missing port
expect good 0 "PASS small_block_func_SS.sdc loads on final.v and final.spef" \
  "HANDOFF SDC PASS: 0 of 1 files fail" -- \
  check --folder $cases/good --out $OUT/good
expect sources_helper 1 "'source /opt/signoff/sdc.tcl' names an absolute path (/opt/signoff/sdc.tcl)" \
  "the constraints source /opt/signoff/sdc.tcl" "HANDOFF SDC FAIL: 1 of 1 files fail" -- \
  check --folder $cases/sources_helper --out $OUT/sources_helper
expect parent_folder 1 "'source ../constraints/small_block_ports.sdc' names a parent folder (../)" -- \
  check --folder $cases/parent_folder --out $OUT/parent_folder
expect parent_folder_text 1 "'source ../constraints/small_block_ports.sdc' runs source" \
  "HANDOFF SDC FAIL: 1 of 1 files fail, read as text only" -- \
  check --folder $cases/parent_folder --static-only
expect helper_command 1 "invalid command name \"mean_clock_arrival\"" -- \
  check --folder $cases/helper_command --out $OUT/helper_command
expect ideal_clock 1 "clocks left ideal: clk" -- \
  check --folder $cases/ideal_clock --out $OUT/ideal_clock
expect held_gate 0 "1 endpoints untimed under the case analysis alone" "HANDOFF SDC PASS" -- \
  python3 tests/handoff/check_sdc.py --level small_block --modes scan_shift --corners SS \
  --folder $cases/held_gate --out $OUT/held_gate
expect unknown_port 1 "port 'data_output' not found" "There is 1 unconstrained endpoint" -- \
  check --folder $cases/unknown_port --out $OUT/unknown_port

# Refuse a folder without the expected mode and corner, and one without parasitics
expect missing_corner 1 "FAIL small_block_func_FF.sdc is missing" -- \
  python3 tests/handoff/check_sdc.py --level small_block --modes func --corners SS FF --folder $cases/good \
  --out $OUT/missing_corner
expect no_constraints 1 "holds no constraints" -- \
  check --folder $OUT --out $OUT/no_constraints

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
