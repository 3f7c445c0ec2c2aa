#!/usr/bin/env bash
# Layout, scan shift and four-state check cases
set -uo pipefail
cd "$(dirname "$0")/../.."

MAKE_CHECKS="${MAKE:-make} --no-print-directory -f tools/checks.mk"
PYTHON=${PYTHON:-python3}
OUT=${CHECKS_OUT:-build/checks}/cases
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
  echo "case $name: $*"
  "$@" > "$OUT/$name.log" 2>&1
  local actual=$?
  grep -E '^(PASS|FAIL|Layout meets|[0-9]+ (misses|chains traced))|(SCAN SHIFT|FOURSTATE) (PASS|FAIL)|: FAIL$| X in |^ir_map: FAIL|^points [0-9]+, worst' \
    "$OUT/$name.log" | grep -v "grep -q"
  local missing=0
  for message in "${messages[@]}"; do
    if ! grep -qF -- "$message" "$OUT/$name.log"; then
      echo "missing: $message"
      missing=1
    fi
  done
  if { [ "$status" = fail ] && [ $actual -ne 0 ] || [ "$status" = "$actual" ]; } && [ $missing -eq 0 ]; then
    echo "$name: exit $actual as expected"
    passed=$((passed + 1))
  else
    echo "$name: exit $actual, expected $status with the lines above, log in $OUT/$name.log"
    failed=$((failed + 1))
  fi
}

cases=tests/cases

# Check the layout targets on small layouts, made by tests/cases/layout/make_layouts.py
expect layout_small 0 "PASS utilization: 51.4%" "PASS SLVT share of hfc_lane: 33.4% (113 of 338 cells" -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def $cases/layout/small_lane.def
expect layout_dense 1 \
  "FAIL utilization: 62.2% (target 52% within 5 points, 47% to 57%)" \
  "FAIL SLVT share of hfc_lane: 66.7% (24 of 36 cells, at most 35%)" -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def $cases/layout/dense_lane.def
expect layout_sparse 1 "FAIL utilization: 28.4%" "PASS SLVT share of hfc_lane: 25.0%" -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def $cases/layout/sparse_lane.def
expect layout_channel 1 \
  "FAIL widest plain channel: 13.00 um" "PASS utilization: 49.6%" "PASS SLVT share of the chip: 33.3%" -- \
  $PYTHON scripts/check_layout.py --level hfc_top --def $cases/layout/wide_channel_top.def \
  --lane-def $cases/layout/small_lane.def
# Draw a congestion map, and refuse a report line that cannot be read
expect congestion_small 0 "congestion_map: 1 overflowing gcells, 3 tracks over capacity" -- \
  $PYTHON scripts/congestion_map.py $cases/layout/small_congestion.rpt --def $cases/layout/small_lane.def \
  --out "$OUT/small_congestion.png"
expect congestion_unreadable 1 "cannot be read: comment: capacity:two usage:5" -- \
  $PYTHON scripts/congestion_map.py $cases/layout/bad_congestion.rpt --def $cases/layout/small_lane.def \
  --out "$OUT/bad_congestion.png"
expect layout_truncated 2 "FAIL input: DEF has no COMPONENTS" -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def $cases/layout/truncated_lane.def
expect layout_unread_row 2 "FAIL input: $cases/layout/unread_row_lane.def has ROW lines that cannot be read" -- \
  $PYTHON scripts/check_layout.py --level hfc_lane --def $cases/layout/unread_row_lane.def
expect layout_missing 2 "FAIL input: [Errno 2] No such file or directory" -- \
  $PYTHON scripts/check_layout.py --level hfc_top --def $cases/layout/wide_channel_top.def --lane-def $OUT/none.def
expect layout_lane_outline 2 "FAIL input: u_lane0 overlaps u_lane1 with the lane outline of 34.000 x 16.000 um" -- \
  $PYTHON scripts/check_layout.py --level hfc_top --def $cases/layout/wide_channel_top.def \
  --lane-def $cases/layout/wide_lane.def
expect layout_wrong_level 2 "FAIL input: tests/cases/layout/small_lane.def is not a layout of hfc_top" -- \
  $PYTHON scripts/check_layout.py --level hfc_top --def $cases/layout/small_lane.def --lane-def $cases/layout/small_lane.def

# Draw drop maps of a small die, and refuse tables that cannot be a drop map of it
expect ir_map_small 0 "worst drop 0.794% (5.00 mV) at (12.0, 4.0) um" "scale 0 to 0.8% (5.04 mV)" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/small_VDD.csv --supply 0.63 --def $cases/ir_map/small.def \
  --scale-pct 0.8 --title "small VDD" --out $OUT/ir_map_small.png
expect ir_map_ground 0 "worst drop 0.500% (3.15 mV) at (5.0, 2.0) um" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/small_VSS.csv --supply 0.63 --ground --def $cases/ir_map/small.def \
  --scale-pct 0.8 --out $OUT/ir_map_ground.png
expect ir_map_empty fail "FAIL $cases/ir_map/empty.csv holds no voltages" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/empty.csv --supply 0.63 --def $cases/ir_map/small.def --out $OUT/ir_map.png
expect ir_map_bad_row fail "FAIL $cases/ir_map/bad_row.csv line 3 cannot be read" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/bad_row.csv --supply 0.63 --def $cases/ir_map/small.def --out $OUT/ir_map.png
expect ir_map_outside fail "FAIL 1 points lie outside the die of 20.0 x 10.0 um, the first at (25.0, 2.0) um" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/outside.csv --supply 0.63 --def $cases/ir_map/small.def --out $OUT/ir_map.png
expect ir_map_above_supply fail "has a point beyond its supply, 0.64 V at (5.0, 2.0) um" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/above_supply.csv --supply 0.63 --def $cases/ir_map/small.def \
  --out $OUT/ir_map.png
expect ir_map_no_die fail "FAIL $cases/ir_map/no_die.def has no DIEAREA or UNITS line" -- \
  $PYTHON scripts/ir_map.py $cases/ir_map/small_VDD.csv --supply 0.63 --def $cases/ir_map/no_die.def --out $OUT/ir_map.png

# Shift through small netlists with one faulty flop
expect scan_stopped_clock_small fail "FAIL chain 4 is clocked by TIELOx1_ASAP7_75t_R tie pin L, clk" \
  "chain 4: 3 flops traced, on clk, no known bit out" "chain 3: 3 flops traced, on clk, first known bit after 3 shifts" \
  "SCAN SHIFT FAIL: 1 of 8 chains" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$cases/scan/stopped_clock.v SCAN_LANE_OUT=$OUT/scan_stopped_clock_small
expect scan_closed_gate_small fail "8 chains traced" "chain 4: 3 flops traced, on clk, no known bit out" \
  "chain 5: 3 flops traced, on clk, first known bit after 3 shifts, 256 bits as expected, 0 wrong: pass" \
  "SCAN SHIFT FAIL: 1 of 8 chains" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$cases/scan/closed_gate.v SCAN_LANE_OUT=$OUT/scan_closed_gate_small
expect scan_wrong_clock_small fail "FAIL chain 7 is on clk, expected on reg_clk" \
  "chain 7: 3 flops traced, on reg_clk, first known bit after 0 shifts" "SCAN SHIFT FAIL: 2 of 8 chains" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$cases/scan/closed_gate.v "SCAN_LANE_CLOCKS=0-6=clk 7=reg_clk" \
  SCAN_LANE_OUT=$OUT/scan_wrong_clock_small
expect scan_chain_count_small fail "FAIL 8 chains traced, 40 expected" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$cases/scan/closed_gate.v "SCAN_LANE_CLOCKS=0-38=clk 39=reg_clk" \
  SCAN_LANE_OUT=$OUT/scan_chain_count_small

# Refuse a missing netlist, a missing source and a simulation cut short
expect scan_missing fail "FAIL input: [Errno 2] No such file or directory" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/none.v SCAN_LANE_OUT=$OUT/scan_missing
expect scan_timeout fail "8 chains traced" "timed out" -- \
  $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$cases/scan/closed_gate.v CHECK_TIMEOUT=0.05 \
  SCAN_LANE_OUT=$OUT/scan_timeout
expect fourstate_missing fail "FAIL input: $OUT/none.sv is missing" -- \
  $MAKE_CHECKS fourstate FOURSTATE_FILES=$OUT/none.sv FOURSTATE_OUT=$OUT/fourstate_missing

# Run four-state on tops with an unreset ready flop and with an unknown verdict after traffic
expect fourstate_unreset fail "in_ready X in 2000 of 2000 cycles" \
  "FOURSTATE FAIL: 1 control outputs or verdicts unknown after reset" -- \
  $MAKE_CHECKS fourstate FOURSTATE_FILES=$cases/fourstate/unreset_ready.sv FOURSTATE_OUT=$OUT/fourstate_unreset
expect fourstate_after_traffic fail "in_ready known in every cycle after its reset" \
  "vd_valid X in 1 of 2000 cycles, first 77 cycles after rst_n, bits 1111" \
  "FOURSTATE FAIL: 1 control outputs or verdicts unknown after reset" -- \
  $MAKE_CHECKS fourstate FOURSTATE_FILES=$cases/fourstate/x_after_traffic.sv FOURSTATE_OUT=$OUT/fourstate_after_traffic

# Break copies of the routed netlists, which the project does not keep
if [ -f build/hfc_lane/final.v ]; then
  top_option=()
  [ -f build/hfc_top/final.v ] && top_option=(--top-netlist build/hfc_top/final.v)
  echo "Making faulty copies of build/hfc_lane/final.v ${top_option[*]}"
  if $PYTHON tests/checks/netlist_faults.py --lane-netlist build/hfc_lane/final.v "${top_option[@]}" --out $OUT/faults; then
    expect scan_cut fail "FAIL input: chain 2 is cut at net 1'b0" -- \
      $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/faults/cut.v SCAN_LANE_OUT=$OUT/scan_cut
    expect scan_swapped fail "FAIL hfc_lane: 200 scan flops on no chain" "SCAN SHIFT PASS: 8 chains" -- \
      $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/faults/swapped.v SCAN_LANE_OUT=$OUT/scan_swapped
    expect scan_stopped_clock fail "FAIL chain 6 is clocked by 1'b0, clk" "SCAN SHIFT FAIL: 1 of 8 chains" -- \
      $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/faults/stopped_clock.v SCAN_LANE_OUT=$OUT/scan_stopped_clock
    expect scan_unenabled fail "FAIL hfc_lane: 1 scan flops whose SE is not scan_en" "SCAN SHIFT FAIL: 1 of 8 chains" -- \
      $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/faults/unenabled.v SCAN_LANE_OUT=$OUT/scan_unenabled
    expect scan_closed_gate fail "8 chains traced" "SCAN SHIFT FAIL: 8 of 8 chains" -- \
      $MAKE_CHECKS scan-shift-lane SCAN_LANE_NETLIST=$OUT/faults/closed_gate.v SCAN_LANE_OUT=$OUT/scan_closed_gate
    expect fourstate_unknown_ready fail "in_ready X in 1997 of 2000 cycles, first 4 cycles after rst_n" \
      "FOURSTATE FAIL: 1 control outputs or verdicts unknown after reset" -- \
      $MAKE_CHECKS fourstate-final "FOURSTATE_FINAL=build/hfc_top/final.v $OUT/faults/unknown_ready.v" \
      FOURSTATE_OUT=$OUT/fourstate_unknown_ready
    if [ -f $OUT/faults/mixed_clock.v ]; then
      expect scan_mixed_clock fail "FAIL chain 39 is clocked by clk, reg_clk" \
        "SCAN SHIFT FAIL: 1 of 40 chains" -- \
        $MAKE_CHECKS scan-shift-top "SCAN_TOP_NETLIST=$OUT/faults/mixed_clock.v build/hfc_lane/final.v" \
        SCAN_TOP_OUT=$OUT/scan_mixed_clock
    else
      echo "scan_mixed_clock: not run, build/hfc_top/final.v is missing"
      failed=$((failed + 1))
    fi
  else
    echo "faulty copies: not made"
    failed=$((failed + 1))
  fi
else
  echo "scan faults on the routed netlists: not run, build/hfc_lane/final.v is missing"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
