#!/bin/sh
# Testbench runs
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-/tmp/bench}
case "$build" in
  "$root"|"$root"/*)
    echo "run_bench: build folder $build is inside the repository" >&2
    exit 2
    ;;
esac
mkdir -p "$build"
cd "$root"

# Read the file lists and the runs
python3 - "$build" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
build = sys.argv[1]
with open(f"{build}/files.f", "w") as listing:
    for path in design["files"] + bench["files"]:
        listing.write(path + "\n")
with open(f"{build}/runs.txt", "w") as runs:
    for entry in bench["plusargs"]:
        runs.write(entry + "\n")
period = design["clocks"][0]["period_ns"]
with open(f"{build}/period.txt", "w") as handle:
    handle.write(f"{period}\n")
EOF

# Build once
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
echo "run_bench: building $top in $build"
start=$(date +%s)
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -Mdir "$build/obj" tb/models/*.sv -f "$build/files.f" > "$build/build.log" 2>&1 || {
    grep -E '%Error' "$build/build.log" | head -20
    echo "run_bench: build failed, see $build/build.log"
    exit 1
  }
echo "run_bench: built in $(( $(date +%s) - start )) s"

# Run every entry and print its last line
period=$(cat "$build/period.txt")
binary="$build/obj/V$top"
failed=0
total=0
while read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$binary" $entry +period_ns="$period" > "$log" 2>&1 || true
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + elapsed ))
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^$' | tail -1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-22s %7d ms  %s  %s\n' "$name" "$elapsed" "$verdict" "$figures"
  case "$verdict" in
    "BENCH PASS") ;;
    *) failed=$(( failed + 1 )) ;;
  esac
done < "$build/runs.txt"
echo "run_bench: $failed failed, $total ms in all"
[ "$failed" -eq 0 ]
