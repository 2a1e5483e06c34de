#!/usr/bin/env bash
# scripts/check_exceptions.py on the cases here: the clean lane must pass, every other case fail for its reason
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${1:-build/checks/exceptions-selftest}
cases=tests/cases/check-exceptions
passed=0
failed=0

to_lane="set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane*]"
from_lane="set_false_path -from [get_clocks clk_shift_lane*] -to [get_clocks clk_shift]"

# name, expected exit code, lane netlist, SDC, then lines the output must hold
expect() {
  local name=$1 code=$2 lane=$3 sdc=$4
  shift 4
  mkdir -p "$out/$name"
  python3 scripts/check_exceptions.py --mode shift --sdc "$cases/$sdc" \
    --top-module case_top --lane-module case_lane --lanes u_lane0 \
    --top-netlist "$cases/top.v" --lane-netlist "$cases/$lane" \
    --take-out "$to_lane" --take-out "$from_lane" \
    --out "$out/$name" > "$out/$name/output.txt" 2>&1
  local status=$? missing=""
  for pattern in "$@"; do
    grep -Eq "$pattern" "$out/$name/output.txt" || missing="$missing '$pattern'"
  done
  if [ "$status" -eq "$code" ] && [ -z "$missing" ]; then
    passed=$((passed + 1))
    echo "selftest: $name gave exit $status as it should"
  else
    failed=$((failed + 1))
    echo "selftest: $name exit $status, wanted $code; lines not found:$missing"
    tail -n 20 "$out/$name/output.txt"
  fi
}

expect clean 0 lane.v case_shift.sdc \
  '^  scan flop D, scan enable at 1 +0 +1 +1 +ok$' \
  '^  clock gate enable, test enable at 1 +0 +1 +1 +ok$' \
  '^exceptions: PASS, 3 endpoints, 0 outside'

# a plain flop, an SRAM pin and a chain link behind the lane's input
expect cross_group 1 lane_cross.v case_shift.sdc \
  '^1 +u_lane0/plain/D +sg13g2_dfrbpq_1 +flop without scan +t0/Q$' \
  '^1 +u_lane0/u_sram/A_ADDR\[0\] +RM_IHPSG13_2P_1024x32_c2_bm_bist +SRAM or macro input +t0/Q$' \
  '^1 +u_lane0/crossing/SCD +sg13g2_sdfrbpq_1 +scan data pin +t0/Q$' \
  '^exceptions: FAIL, 6 endpoints, 3 outside'

# scan_en left free, so no scan flop or clock gate is held in shift
expect scan_enable_free 1 lane.v case_shift_free.sdc \
  '^1 +u_lane0/f0/D +sg13g2_sdfrbpq_1 +scan flop D, scan enable not at 1 +rst_n$' \
  '^1 +u_lane0/clock_gate/GATE +sg13g2_slgcp_1 +clock gate enable, test enable not at 1 +t0/Q$' \
  '^2 +t1/D +sg13g2_sdfrbpq_1 +scan flop D, scan enable not at 1 +u_lane0/g0/Q$' \
  '^exceptions: FAIL, 3 endpoints, 3 outside'

# an exception that the SDC does not hold stops the check
to_lane="set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane0]"
expect no_such_exception 2 lane.v case_shift.sdc \
  "^exceptions: ERROR .*case_shift.sdc holds 0 lines 'set_false_path -from \[get_clocks clk_shift\] -to \[get_clocks clk_shift_lane0\]'"

echo "selftest: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
