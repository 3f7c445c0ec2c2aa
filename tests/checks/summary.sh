#!/usr/bin/env bash
# Layout, scan shift and four-state results
set -uo pipefail
cd "$(dirname "$0")/../.."

MAKE_CHECKS="${MAKE:-make} --no-print-directory -f tools/checks.mk"
PYTHON=${PYTHON:-python3}
OUT=${CHECKS_OUT:-build/checks}
SUMMARY=$OUT/summary.txt
mkdir -p "$OUT/logs"
misses=0

# Name each input with its date and a short checksum
describe() {
  local file
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "  input $file, $(date -u -r "$file" '+%Y-%m-%d %H:%M UTC'), sha256 $(sha256sum "$file" | cut -c1-12)"
    else
      echo "  input $file: missing"
    fi
  done
}

# Run one check and keep its figures
run_check() {
  local name=$1 pattern=$2
  shift 2
  local inputs=()
  while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
  done
  shift
  echo "Running $name: $*"
  local start=$SECONDS
  "$@" > "$OUT/logs/$name.log" 2>&1
  local status=$?
  {
    echo "$name: $([ $status -eq 0 ] && echo PASS || echo "FAIL (exit $status)") in $((SECONDS - start)) s"
    echo "  command: $*"
    describe "${inputs[@]}"
    grep -E "$pattern" "$OUT/logs/$name.log" | grep -v '^\(python3\|timeout\|rm\|mkdir\) ' | sed 's/^/  /'
    echo "  log: $OUT/logs/$name.log"
    echo
  } >> "$SUMMARY.new"
  [ $status -eq 0 ] || misses=$((misses + 1))
}

rm -f "$SUMMARY.new"
{
  echo "Layout, scan shift and four-state checks, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "Source: $(git rev-parse --short HEAD 2>/dev/null)$(GIT_OPTIONAL_LOCKS=0 git diff --quiet 2>/dev/null \
    || echo ' with local changes')"
  echo
} > "$SUMMARY.new"

layout_lines='^(PASS|FAIL|core |hfc_)|misses|meets'
run_check layout-lane "$layout_lines" build/hfc_lane/final.def -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def build/hfc_lane/final.def
run_check layout-top "$layout_lines" build/hfc_top/final.def build/hfc_lane/final.def -- \
  $PYTHON scripts/check_layout.py --level hfc_top --def build/hfc_top/final.def --lane-def build/hfc_lane/final.def

scan_lines='^(chain [0-9]+: [0-9]+ flops,|chains by clock|hfc_|FAIL|SCAN SHIFT|Shifting)|chains traced|misses|: FAIL$'
run_check scan-shift-lane "$scan_lines" build/hfc_lane/final.v -- $MAKE_CHECKS scan-shift-lane
run_check scan-shift-top "$scan_lines" build/hfc_top/final.v build/hfc_lane/final.v -- $MAKE_CHECKS scan-shift-top

fourstate_lines='known in every|X in|unknown|request|register|IDCODE|in_ready 1|FOURSTATE|FAIL'
run_check fourstate-rtl "$fourstate_lines" design.json -- $MAKE_CHECKS fourstate
run_check fourstate-synth "$fourstate_lines" build/hfc_top/synth.v build/hfc_lane/synth.v -- \
  $MAKE_CHECKS fourstate-netlist
run_check fourstate-final "$fourstate_lines" build/hfc_top/final.v build/hfc_lane/final.v -- \
  $MAKE_CHECKS fourstate-final

run_check selftest '^[a-z_]+: exit|^missing:|^[0-9]+ passed|not run' -- tests/checks/run.sh

echo "$misses checks failed" >> "$SUMMARY.new"
mv "$SUMMARY.new" "$SUMMARY"
cat "$SUMMARY"
[ $misses -eq 0 ]
