#!/usr/bin/env bash
# Gate-level checks on the small cases in tests/cases, each with the outcome it must give
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/selftest
mkdir -p "$work"
passed=0
failed=0

# expect NAME EXIT PATTERN COMMAND...: the command must exit with EXIT and print PATTERN
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ] && grep -qE -- "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "selftest: ok   $name (exit $status)"
  else
    failed=$((failed + 1))
    echo "selftest: FAIL $name (exit $status, wanted $wanted and /$pattern/), see $work/$name.log"
  fi
}

# scan shift
scan="python3 scripts/check_scan_shift.py"
cases=tests/cases/scan_shift
block=(--top tiny_block --clock clk --set test_mode=1 --set scan_en=1 --set rst_n=1)

expect scan_good 0 "scan shift: PASS, 3 chains" \
  $scan --netlist $cases/tiny_top.v --netlist $cases/tiny_block.v --top tiny_top --clock clk_shift \
  --set test_mode=1 --set scan_en=1 --set rst_n=1 \
  --chains tiny_top=$cases/tiny_top_chains.txt --chains tiny_block=$cases/tiny_block_chains.txt --work $work/scan_good
expect scan_broken_chain 1 "scan_in\[1\] breaks after 1 flops" \
  $scan --netlist $cases/broken_chain.v "${block[@]}" --work $work/scan_broken_chain
expect scan_reordered_chain 1 "chain report tiny_block scan_in\[0\]: netlist has 3 flops f1" \
  $scan --netlist $cases/reordered_chain.v "${block[@]}" --chains tiny_block=$cases/tiny_block_chains.txt \
  --work $work/scan_reordered_chain
expect scan_enable_off 1 "^scan_in\[0\] +scan_out\[0\] +3 +[0-9]+ +[1-9][0-9]* +MISS" \
  $scan --netlist $cases/scan_enable_off.v "${block[@]}" --work $work/scan_enable_off
expect scan_falling_edge_flop 1 "^scan_in\[0\] +scan_out\[0\] +3 +[0-9]+ +[1-9][0-9]* +MISS" \
  $scan --netlist $cases/falling_edge_flop.v "${block[@]}" --work $work/scan_falling_edge_flop
expect scan_crossed_outputs 1 "ends at scan_out\[1\], not scan_out\[0\]" \
  $scan --netlist $cases/crossed_outputs.v "${block[@]}" --work $work/scan_crossed_outputs
expect scan_over_length 1 "holds 3 flops, over 2" \
  $scan --netlist $cases/tiny_block.v "${block[@]}" --max-length 2 --work $work/scan_over_length
expect scan_gated_by_data 1 "scan_in\[0\] breaks after 3 flops" \
  $scan --netlist $cases/gated_by_data.v "${block[@]}" --work $work/scan_gated_by_data
expect scan_gated_by_buffered_port 0 "scan shift: PASS, 2 chains, longest 3 flops" \
  $scan --netlist $cases/gated_by_buffered_port.v "${block[@]}" --work $work/scan_gated_by_buffered_port
expect scan_gated_by_inverted_port 1 "scan_in\[0\] breaks after 3 flops" \
  $scan --netlist $cases/gated_by_inverted_port.v "${block[@]}" --work $work/scan_gated_by_inverted_port
expect scan_gate_port_low 2 "cannot run: --gate-port test_mode is held at 0" \
  $scan --netlist $cases/tiny_block.v --top tiny_block --clock clk --set test_mode=0 --set scan_en=1 --set rst_n=1 \
  --work $work/scan_gate_port_low
expect scan_unreadable 2 "cannot run: .*unexpected end of file" \
  $scan --netlist $cases/unreadable.v "${block[@]}" --work $work/scan_unreadable
expect scan_missing_netlist 2 "cannot run: netlist .* not found" \
  $scan --netlist $cases/absent.v "${block[@]}" --work $work/scan_missing_netlist

# reset
reset="python3 scripts/check_reset.py"
cases=tests/cases/reset
control=(--top tiny_control --clock clk=10 --reset rst_n=53 --data data=valid --settle 30 --observe 200)

expect reset_good 0 "reset: PASS, 3 outputs" \
  $reset --netlist $cases/tiny_control.v "${control[@]}" --work $work/reset_good
expect reset_unreset_flop 1 "^valid +[1-9][0-9]* .* MISS" \
  $reset --netlist $cases/unreset_flop.v "${control[@]}" --work $work/reset_unreset_flop
expect reset_floating_output 1 "^busy +[1-9][0-9]* .* z / z +MISS" \
  $reset --netlist $cases/floating_output.v "${control[@]}" --work $work/reset_floating_output
expect reset_missing_kit 2 "cannot run: kit cell model" \
  env PDK_ROOT=$work/no_kit $reset --netlist $cases/tiny_control.v "${control[@]}" --work $work/reset_missing_kit

# AHB slave split-reset check, on the slave whose clean flop the pin cleared directly, the
# one whose next command registers rst_n cleared, the one that loads the held command at
# the edge where req rises, the one that loads the write data from the bus at that edge, and
# the one whose held_loaded a reset can clear for the held flops' load enable and not for req
split=(make --no-print-directory check-ahb-split SPLIT_STOP=100000)
cases=tests/cases/ahb_split

expect ahb_split_pin_clear 2 "^split: rst_pixel_n 406 trials, [1-9][0-9]* with decisions split by the fall, [1-9][0-9]* hangs" \
  "${split[@]}" SPLIT_SLAVE=$cases/rcc_ahb_slave_pin_clear.sv SPLIT_DEFINES=+define+SPLIT_NO_HELD_LOADED SPLIT_OUT=$work/ahb_split_pin_clear
expect ahb_split_next_reset 2 "^SPLIT FAIL wrong command: (register|table) (read|write) of [a-z]+ [0-9]+.* executed as " \
  "${split[@]}" SPLIT_SLAVE=$cases/rcc_ahb_slave_next_reset.sv SPLIT_DEFINES=+define+SPLIT_NO_HELD_LOADED SPLIT_OUT=$work/ahb_split_next_reset
expect ahb_split_one_edge_launch 2 "^SPLIT FAIL wrong command: (register|table) (read|write) of [a-z]+ [0-9]+.* executed as .* after the edge: .*held_" \
  "${split[@]}" SPLIT_SLAVE=$cases/rcc_ahb_slave_one_edge_launch.sv SPLIT_DEFINES=+define+SPLIT_NO_HELD_LOADED SPLIT_OUT=$work/ahb_split_one_edge_launch
expect ahb_split_bus_data_at_req 2 "^SPLIT FAIL wrong command: (register|table) write of [a-z]+ [0-9]+ with [0-9a-f]+ executed as (register|table) write of [a-z]+ [0-9]+ with [0-9a-f]+ .*HWDATA cleared by the pin" \
  "${split[@]}" SPLIT_SLAVE=$cases/rcc_ahb_slave_bus_data_at_req.sv SPLIT_OUT=$work/ahb_split_bus_data_at_req
expect ahb_split_held_loaded_reset 2 "^SPLIT FAIL wrong command: (register|table) write of [a-z]+ [0-9]+ with [0-9a-f]+ executed as .* c took:.* held_loaded\\(1\\).* b took from c after the edge:.* held_wdata" \
  "${split[@]}" SPLIT_SLAVE=$cases/rcc_ahb_slave_held_loaded_reset.sv SPLIT_OUT=$work/ahb_split_held_loaded_reset
expect ahb_split_missing_slave 2 "%Error: .*absent.sv" \
  "${split[@]}" SPLIT_SLAVE=$cases/absent.sv SPLIT_OUT=$work/ahb_split_missing_slave

echo "checks-selftest-sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
