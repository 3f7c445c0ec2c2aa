#!/bin/bash
# Top unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}
seed=${SEED:-1}
rtl=$root/rtl
models=$root/tb/models
failed=0

mkdir -p "$build"

# Build one bench and run it from a random start state
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local files=()
  local options=()
  for item in "$@"; do
    case $item in
      -G*) options+=("$item") ;;
      *) files+=("$item") ;;
    esac
  done

  echo "== $name: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --top-module "$top" "${options[@]}" -o "$top" --Mdir "$build/$name" "${files[@]}" > "$build/$name.build.log" 2>&1; then
    echo "== $name: build failed, see $build/$name.build.log"
    failed=1
    return
  fi

  echo "== $name: running"
  "$build/$name/$top" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log" | sed 's/^/   /'
  if [ "$(grep -v '^- ' "$build/$name.log" | tail -n 1)" != "PASS" ]; then
    echo "== $name: FAIL"
    failed=1
  else
    echo "== $name: PASS"
  fi
}

bank_files=("$rtl/hfc_uri_bank.sv" "$rtl/hfc_sram_256x64.sv" "$rtl/hfc_clock_gate.sv" "$rtl/hfc_sync.sv"
            "$models/fakeram_256x64.sv" "$models/ICGx1_ASAP7_75t_R.sv")

run_bench uri4 tb_uri "$root/tests/unit/top/tb_uri.sv" "$rtl/hfc_xbar.sv" "${bank_files[@]}" -GBANKS=4
run_bench uri2 tb_uri "$root/tests/unit/top/tb_uri.sv" "$rtl/hfc_xbar.sv" "${bank_files[@]}" -GBANKS=2
run_bench rate4 tb_uri_rate "$root/tests/unit/top/tb_uri_rate.sv" "$rtl/hfc_xbar.sv" "${bank_files[@]}" -GBANKS=4
run_bench rate2 tb_uri_rate "$root/tests/unit/top/tb_uri_rate.sv" "$rtl/hfc_xbar.sv" "${bank_files[@]}" -GBANKS=2
run_bench scorer tb_scorer "$root/tests/unit/top/tb_scorer.sv" "$rtl/hfc_scorer.sv" "$rtl/hfc_clock_gate.sv" \
  "$models/ICGx1_ASAP7_75t_R.sv"
run_bench regs tb_regs "$root/tests/unit/top/tb_regs.sv" "$rtl/hfc_regs.sv" "$rtl/hfc_sync.sv"
run_bench tap tb_tap "$root/tests/unit/top/tb_tap.sv" "$rtl/hfc_tap.sv" "$rtl/hfc_mbist_ctrl.sv" \
  "$rtl/hfc_bank_mbist.sv" "${bank_files[@]}"

if [ $failed -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
