#!/usr/bin/env bash
# Flat timing and idle power check cases
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${TIMING_CASES_OUT:-build/timing/cases}
OPENROAD_EXE=${OPENROAD_EXE:-openroad}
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
  grep -E '(FLAT TIMING|CLOCK SKEW|IDLE POWER) (PASS|FAIL|ERROR)|cannot run' "$OUT/$name.log"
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

timing=tests/cases/flat_timing
power=tests/cases/idle_power
flat() {
  python3 scripts/flat_timing.py "$@"
}

# Judge session reports of flat timing
expect flat_session 0 "FLAT TIMING PASS: setup 740.11 ps, hold 39.18 ps" "CLOCK SKEW PASS: 13.19 ps" -- \
  flat --reports $timing/session.rpt
expect flat_hold_miss 1 "FLAT TIMING FAIL: hold -5.00 ps in scan_shift SS" -- \
  flat --reports $timing/hold_miss.rpt
expect flat_skew 1 "CLOCK SKEW FAIL: above 100 ps: clk 163.19 ps in scan_shift SS" -- \
  flat --reports $timing/skew.rpt
expect flat_unclocked 1 "1 registers without a clock in scan_shift SS" -- \
  flat --reports $timing/unclocked.rpt
expect flat_case_mismatch 1 "u_lane0/scan_en holds 0, where the lane's constraints set 1" \
  "1 lane pins off their case values in scan_shift SS" -- \
  flat --reports $timing/case_mismatch.rpt
expect flat_cut_off 2 "is cut off before the end of its session" "FLAT TIMING ERROR" -- \
  flat --reports $timing/cut_off.rpt
expect flat_no_hold_path 2 "reports no setup or no hold path" -- \
  flat --reports $timing/no_hold_path.rpt
expect flat_lane_missing 2 "where u_lane0, u_lane1, u_lane2, u_lane3 are expected with cells" -- \
  flat --reports $timing/lane_missing.rpt
expect flat_unannotated 2 "94312 of 223887 nets have no parasitics" -- \
  flat --reports $timing/unannotated.rpt
expect flat_no_tck_register 2 "lists no register clocked by tck" -- \
  flat --reports $timing/no_tck_register.rpt
expect flat_unread_arrival 2 "unread arrival line" -- \
  flat --reports $timing/unread_arrival.rpt
expect flat_no_report 2 "cannot read $OUT/none.rpt" -- \
  flat --reports $OUT/none.rpt

# Refuse missing inputs, lane exceptions, missing derates and a lane netlist without the lane
expect flat_missing_netlist 2 "missing $OUT/none.v" -- \
  flat --openroad "$OPENROAD_EXE" --top-netlist $timing/top_only.v --lane-netlist $OUT/none.v \
  --top-spef $timing/small.spef --lane-spef $timing/small.spef --out $OUT/flat_missing
expect flat_lane_exception 2 "holds 'set_multicycle_path 2 -setup" -- \
  flat --openroad "$OPENROAD_EXE" --top-netlist $timing/top_only.v --lane-netlist $timing/other_lane.v \
  --top-spef $timing/small.spef --lane-spef $timing/small.spef --constraints $timing/lane_exception \
  --modes func --corners SS --out $OUT/flat_exception
expect flat_no_derate 2 "sets no global early derate of 0.95 on net delays" -- \
  flat --openroad "$OPENROAD_EXE" --top-netlist $timing/top_only.v --lane-netlist $timing/other_lane.v \
  --top-spef $timing/small.spef --lane-spef $timing/small.spef --constraints $timing/no_derate \
  --modes func --corners SS --out $OUT/flat_no_derate
expect flat_no_lane_module 2 "func SS: the timing session exited with 1" -- \
  flat --openroad "$OPENROAD_EXE" --top-netlist $timing/top_only.v --lane-netlist $timing/other_lane.v \
  --top-spef $timing/small.spef --lane-spef $timing/small.spef --modes func --corners SS --out $OUT/flat_link

# Judge idle and workload power reports
expect power_reports 0 "IDLE POWER PASS: 9.06%" -- \
  python3 tests/power/idle_power.py judge --idle $power/idle.rpt --workload $power/workload.rpt
expect power_gates_open 1 "IDLE POWER FAIL: 100.00%" -- \
  python3 tests/power/idle_power.py judge --idle $power/gates_open.rpt --workload $power/workload.rpt
expect power_cut_off 2 "is cut off before the end of its session" "IDLE POWER ERROR" -- \
  python3 tests/power/idle_power.py judge --idle $power/cut_off.rpt --workload $power/workload.rpt
expect power_unannotated 2 "0.13% of pins have simulated activity" -- \
  python3 tests/power/idle_power.py judge --idle $power/unannotated.rpt --workload $power/workload.rpt
expect power_no_sram_rows 2 "0 SRAM rows, where 20 SRAMs were found" -- \
  python3 tests/power/idle_power.py judge --idle $power/no_sram_rows.rpt --workload $power/workload.rpt
expect power_sram_in_cells 2 "so they are not kept apart from the standard cells" -- \
  python3 tests/power/idle_power.py judge --idle $power/idle.rpt --workload $power/sram_in_cells.rpt
expect power_no_report 2 "cannot read $OUT/none.rpt" -- \
  python3 tests/power/idle_power.py judge --idle $OUT/none.rpt --workload $power/workload.rpt

# Set the activity window and refuse failed or unfinished runs
expect window_set 0 "window of 2000 ns" -- \
  python3 tests/power/idle_power.py window --log $power/window.log --saif $power/window.saif --out $OUT/window.saif
if ! grep -q '^(DURATION 2000000)$' $OUT/window.saif 2>/dev/null; then
  echo "window_set: $OUT/window.saif does not hold the window's duration"
  failed=$((failed + 1))
fi
expect window_bench_fail 2 "the run failed: BENCH FAIL" -- \
  python3 tests/power/idle_power.py window --log $power/bench_fail.log --saif $power/window.saif --out $OUT/fail.saif
expect window_open 2 "has no closed activity window" -- \
  python3 tests/power/idle_power.py window --log $power/window_open.log --saif $power/window.saif --out $OUT/open.saif
expect window_no_duration 2 "no DURATION" -- \
  python3 tests/power/idle_power.py window --log $power/window.log --saif $power/no_duration.saif --out $OUT/bad.saif

# Annotate the built design with one lane's activity in place of the whole top's
inputs=${IDLE_POWER:-build/idle_power}
if [ -f $inputs/idle.saif ] && [ -f $inputs/inputs/hfc_top.v ]; then
  nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
  liberty="$(ls $nldm/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{R,L,SL}VT_SS_nldm_2*.lib* | tr '\n' ' ') \
    $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib"
  echo "case power_lane_scope: power session on $inputs"
  REPORT=$OUT/lane_scope.rpt LIBERTY="$liberty" TOP_NETLIST=$inputs/inputs/hfc_top.v \
    LANE_NETLIST=$inputs/inputs/hfc_lane.v TOP_SPEF=$inputs/inputs/hfc_top.spef LANE_SPEF=$inputs/inputs/hfc_lane.spef \
    SDC=constraints/hfc_top_func.sdc ACTIVITY=$inputs/idle.saif SCOPE=hfc_power_tb/bench/dut/u_lane0 MACROS='fakeram*' \
    "$OPENROAD_EXE" -threads 1 -exit -no_splash scripts/activity_power.tcl > $OUT/lane_scope.session.log 2>&1
  expect power_lane_scope 2 "of pins have simulated activity, at least 99.0% are needed" -- \
    python3 tests/power/idle_power.py judge --idle $OUT/lane_scope.rpt --workload $power/workload.rpt
else
  echo "case power_lane_scope: FAIL, no $inputs/idle.saif from make idle-power, which must run first"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
