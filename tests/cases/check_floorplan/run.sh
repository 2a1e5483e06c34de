#!/usr/bin/env bash
# scripts/check_floorplan.py on bad placements and settings: each must fail with its own message
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/checks/floorplan-selftest
cases=tests/cases/check_floorplan
check=(openroad -python -exit scripts/check_floorplan.py)
passed=0
failed=0
mkdir -p "$out"

# databases
openroad -python -exit $cases/case.py "$out" > "$out/case.log" 2>&1 ||
  { echo "floorplan selftest: the case databases could not be built, see $out/case.log"; exit 2; }
: > "$out/no_sync.txt"
echo "u_chain0" > "$out/chain_end_sync.txt"

# settings: the flow's own, with one line changed
settings() {
  local name=$1 block=$2 expression=$3
  mkdir -p "$out/flow_$name"
  cp -r flow/rcc_lane flow/pelmo_rcc "$out/flow_$name/"
  sed -i -E "$expression" "$out/flow_$name/$block/setup.tcl"
  if cmp -s "flow/$block/setup.tcl" "$out/flow_$name/$block/setup.tcl"; then
    echo "floorplan selftest: '$expression' changed nothing in flow/$block/setup.tcl"
    exit 2
  fi
}
settings lane_metal6 rcc_lane 's/^set max_routing_layer .*/set max_routing_layer TopMetal1/'
settings lane_long_limit rcc_lane 's/^set max_chain_length .*/set max_chain_length 3500/'
settings lane_no_chains rcc_lane '/^set scan_chains/,/^\}/d'
settings top_lane_turned pelmo_rcc 's/u_lane3 R180/u_lane3 R0/'

# expect NAME EXIT PATTERN OPTIONS...: the check must exit with EXIT and print a line matching PATTERN
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  "${check[@]}" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ] && grep -qE -- "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "floorplan selftest: ok   $name (exit $status)"
  else
    failed=$((failed + 1))
    echo "floorplan selftest: FAIL $name (exit $status, wanted $wanted and /$pattern/), see $out/$name.log"
  fi
}

lane=(--levels rcc_lane --lane-sync "$out/no_sync.txt")
top=(--levels pelmo_rcc --top-sync "$out/no_sync.txt")

# the good databases pass, so that each miss below comes from its own fault
expect lane_good 0 '^check_floorplan: all targets met$' "${lane[@]}" --lane-db "$out/lane_good.odb"
expect top_good 0 '^check_floorplan: all targets met$' "${top[@]}" --top-db "$out/top_good.odb"

# placements
expect lane_bank_mirrored 1 '^check_floorplan: 1 misses: lane u_bank0.u_macro orientation$' \
  "${lane[@]}" --lane-db "$out/lane_bank_mirrored.odb"
expect lane_pin_north 1 '^check_floorplan: 1 misses: lane pins off the south edge$' \
  "${lane[@]}" --lane-db "$out/lane_pin_north.odb"
expect lane_long_chain 1 '^check_floorplan: 1 misses: lane chain scan_in\[0\]$' \
  "${lane[@]}" --lane-db "$out/lane_long_chain.odb"
expect lane_chain_end_sync 1 '^check_floorplan: 1 misses: lane chain scan_in\[0\] end$' \
  --levels rcc_lane --lane-sync "$out/chain_end_sync.txt" --lane-db "$out/lane_good.odb"
expect top_lane_turned 1 '^check_floorplan: 1 misses: top u_lane3 orientation$' \
  "${top[@]}" --top-db "$out/top_lane_turned.odb"
expect top_result_north 1 '^check_floorplan: 1 misses: top pins on the wrong side$' \
  "${top[@]}" --top-db "$out/top_result_north.odb"

# settings, the placement as they say
expect lane_metal6 1 '^check_floorplan: 1 misses: lane top routing layer$' \
  "${lane[@]}" --lane-db "$out/lane_good.odb" --flow-dir "$out/flow_lane_metal6"
expect lane_long_limit 1 '^check_floorplan: 1 misses: lane chain limit$' \
  "${lane[@]}" --lane-db "$out/lane_long_chain.odb" --flow-dir "$out/flow_lane_long_limit"
expect top_setting_turned 1 '^check_floorplan: 1 misses: top lane orientation setting$' \
  "${top[@]}" --top-db "$out/top_lane_turned.odb" --flow-dir "$out/flow_top_lane_turned"

# inputs that are missing or unreadable stop the check
expect lane_no_chains 1 'rcc_lane has no setting scan_chains' \
  "${lane[@]}" --lane-db "$out/lane_good.odb" --flow-dir "$out/flow_lane_no_chains"
expect lane_no_database 1 'missing.odb not found' "${lane[@]}" --lane-db "$out/missing.odb"
expect lane_no_sync_list 1 'missing_sync.txt not found' \
  --levels rcc_lane --lane-sync "$out/missing_sync.txt" --lane-db "$out/lane_good.odb"

echo "floorplan selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
