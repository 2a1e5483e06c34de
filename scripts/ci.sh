#!/usr/bin/env bash
# CI checks: function sign-off, RTL coverage, lane flow through placement, top floorplan, self-tests of the project's checks, the AHB slave's split-reset check, early sign-off of both levels, floorplan targets and their self-test.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (see $out/$name.log)"
  fi
}

# function checks, beside the lane flow
signoff run signoff/pelmo_rcc.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-function \
  > "$out/function.log" 2>&1 &
function_job=$!

make lane-place NUM_THREADS=8 > "$out/lane-place.log" 2>&1
record lane-place $?

# RTL coverage, beside the top's synthesis once the lane's threads are free
make coverage > "$out/coverage.log" 2>&1 &
coverage_job=$!

make top-synth NUM_THREADS=2 > "$out/top-synth.log" 2>&1
record top-synth $?

# the top's floorplan and grid on the lane's abstract, for the tap checks
{ make lane-abstract NUM_THREADS=2 && make top-pdn NUM_THREADS=2 LANE_REBUILD=0; } > "$out/top-pdn.log" 2>&1
record top-pdn $?

# the project's checks, each on inputs it must fail
make checks-selftest > "$out/checks-selftest.log" 2>&1
record checks-selftest $?
grep -E "failed as it should|selftest|passed|FAIL" "$out/checks-selftest.log" | tail -n 8

# the AHB slave with decisions split by a pixel or fabric reset next to a clk_fabric edge
make check-ahb-split > "$out/ahb-split.log" 2>&1
record ahb-split $?
grep -E "^(split|SPLIT)" "$out/ahb-split.log" | tail -n 5

wait "$function_job"
record function $?
tail -n 12 "$out/function.log"

wait "$coverage_job"
record coverage $?
tail -n 4 "$out/coverage.log"

make coverage-selftest > "$out/coverage-selftest.log" 2>&1
record coverage-selftest $?
tail -n 1 "$out/coverage-selftest.log"

# constraints and taps of each level before routing
signoff run signoff/rcc_lane.toml --early build/rcc_lane/3_1_gpl.odb --out build/signoff/ci-early-lane \
  > "$out/early-lane.log" 2>&1
record early-lane $?
tail -n 6 "$out/early-lane.log"

signoff run signoff/pelmo_rcc.toml --early build/pelmo_rcc/1_synth.v --out build/signoff/ci-early-top \
  > "$out/early-top.log" 2>&1
record early-top $?
tail -n 6 "$out/early-top.log"

# floorplan and scan targets on the placed lane and the flow settings
openroad -python -exit scripts/check_floorplan.py --levels rcc_lane > "$out/floorplan.log" 2>&1
record floorplan $?
tail -n 20 "$out/floorplan.log"

# the same check on placements and settings it must fail
make -f tests/tests.mk check-floorplan-selftest > "$out/floorplan-selftest.log" 2>&1
record floorplan-selftest $?
tail -n 1 "$out/floorplan-selftest.log"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
