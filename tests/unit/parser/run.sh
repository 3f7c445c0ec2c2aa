#!/bin/sh
# Build and run the parser unit tests in the simulator
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/tmp/parser-unit}
mkdir -p "$build"

rtl="$root/rtl/hfc_parser_pkg.sv $root/rtl/hfc_field_hash.sv $root/rtl/hfc_aligner.sv
     $root/rtl/hfc_parser_classes.sv $root/rtl/hfc_parser_names.sv $root/rtl/hfc_parser_length.sv
     $root/rtl/hfc_parser_loop.sv
     $root/rtl/hfc_parser_fields.sv $root/rtl/hfc_parser.sv $root/rtl/hfc_context.sv
     $root/rtl/hfc_sram_256x128.sv $root/tb/models/fakeram_256x128.sv"

echo "== regenerating cases"
python3 "$here/gen_cases.py"

echo "== building hash testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --Mdir "$build/hash" --top-module hash_tb -o hash_tb \
  "$root/rtl/hfc_field_hash.sv" "$here/hash_tb.sv" > "$build/hash.log" 2>&1 || { cat "$build/hash.log"; exit 1; }

echo "== building parser testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
  --Mdir "$build/parser" --top-module parser_tb -o parser_tb \
  $rtl "$here/parser_tb.sv" > "$build/parser.log" 2>&1 || { cat "$build/parser.log"; exit 1; }

failed=0
results=""

echo "== hash"
if "$build/hash/hash_tb" | tee "$build/hash.out" | grep -v '^-'; then :; fi
grep -q '^PASS' "$build/hash.out" || failed=1

cd "$here"
run() {
  name=$1
  shift
  echo "== $name $*"
  "$build/parser/parser_tb" "+case=$name" "$@" | grep -v '^-' | tee "$build/$name.out" || true
  if grep -q '^PASS' "$build/$name.out"; then
    results="$results\nPASS $name $*"
  else
    results="$results\nFAIL $name $*"
    failed=1
  fi
}

run split
run backtoback +latency=3
run hashes
run bodies
run chunked
run lost
run interleave
run samesegments
run alternate
run alternate +stall=50
run double
run workload +latency=3
run random
run shortflows +early=3
run rules
run rules +stall=25
run split +stall=25
run bodies +stall=25
run chunked +stall=25
run interleave +stall=25
run random +stall=25

# Hold the workload to 64 bytes in 5 cycles
rate=$(sed -n 's/.* \([0-9.]*\) bytes per cycle/\1/p' "$build/workload.out")
if python3 -c "import sys; sys.exit(0 if float('$rate') >= 12.8 else 1)"; then
  results="$results\nPASS workload rate $rate bytes per cycle"
else
  results="$results\nFAIL workload rate $rate bytes per cycle, 12.8 needed"
  failed=1
fi

printf "== summary$results\n"
if [ $failed -eq 0 ]; then
  echo "PASS parser unit tests"
else
  echo "FAIL parser unit tests"
  exit 1
fi
