#!/usr/bin/env bash
# Lane unit tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
models=$root/tb/models
work=${LANE_TEST_DIR:-/tmp/hfc_lane_unit}
jobs=${JOBS:-2}

sources_ingress="$rtl/hfc_ingress.sv"
sources_client_counter="$rtl/hfc_client_counter.sv $rtl/hfc_sram_256x64.sv $models/fakeram_256x64.sv"
sources_mbist="$rtl/hfc_mbist.sv $rtl/hfc_sram_256x64.sv $rtl/hfc_sram_256x128.sv
  $models/fakeram_256x64.sv $models/fakeram_256x128.sv"
sources_lane="$rtl/hfc_parser_pkg.sv $rtl/hfc_lane.sv $rtl/hfc_ingress.sv $rtl/hfc_aligner.sv
  $rtl/hfc_parser*.sv $rtl/hfc_field_hash.sv $rtl/hfc_context.sv $rtl/hfc_client_counter.sv
  $rtl/hfc_lane_request.sv $rtl/hfc_mbist.sv $rtl/hfc_sram_256x64.sv $rtl/hfc_sram_256x128.sv
  $rtl/hfc_clock_gate.sv $models/fakeram_256x64.sv $models/fakeram_256x128.sv
  $models/ICGx1_ASAP7_75t_R.sv"

tests=${*:-ingress client_counter mbist lane}
failed=""

for test in $tests; do
  top=${test}_tb
  sources_name=sources_$test
  sources=$(echo ${!sources_name} | tr ' ' '\n' | awk '!seen[$0]++' | tr '\n' ' ')
  dir=$work/$test
  mkdir -p "$dir"
  echo "== $test: building"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
       --top "$top" -Mdir "$dir" "$here/$top.sv" $sources > "$dir/build.log" 2>&1; then
    echo "== $test: build failed, see $dir/build.log"
    failed="$failed $test"
    continue
  fi
  echo "== $test: running"
  timeout 600 "$dir/V$top" | grep -v '^- ' | tee "$dir/run.log"
  if [ "$(tail -n 1 "$dir/run.log")" != "PASS" ]; then
    failed="$failed $test"
  fi
done

if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS"
