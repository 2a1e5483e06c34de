#!/usr/bin/env bash
# Each check of scripts/sta_checks.py on its bad case: it must fail, and fail for the case's reason
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/selftest
cases=tests/cases
checks="python3 scripts/sta_checks.py"
passed=0
failed=0

# name, expected exit code, a line the output must hold, then the command
expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  mkdir -p "$out/$name"
  "$@" > "$out/$name/output.txt" 2>&1
  local status=$?
  if [ "$status" -eq "$code" ] && grep -Eq "$pattern" "$out/$name/output.txt"; then
    passed=$((passed + 1))
    echo "selftest: $name failed as it should (exit $status)"
  else
    failed=$((failed + 1))
    echo "selftest: $name exit $status, wanted $code and a line matching '$pattern'"
    tail -n 20 "$out/$name/output.txt"
  fi
}

# cases
python3 $cases/check-flat/case.py $out/check-flat/case &&
python3 $cases/check-stagger/case.py $out/check-stagger/case &&
python3 $cases/check-port-clocks/case.py $out/check-port-clocks/case &&
python3 $cases/check-shift/case.py $out/check-shift/case > $out/shift_case.log 2>&1 &&
openroad -python -no_init -exit $cases/check-outline/case.py $out/check-outline/case > $out/outline_case.log 2>&1 &&
openroad -python -no_init -exit $cases/check-hold-area/case.py $out/check-hold-area/case > $out/hold_case.log 2>&1 ||
  { echo "selftest: a case could not be built"; exit 2; }

flat=$out/check-flat/case
expect check-flat 1 '^func +slow +setup .* MISS$' \
  $checks flat --threads 1 --out $out/check-flat --top-module case_top --lanes u_lane0,u_lane1 --modes func \
  --top-netlist $flat/top.v --lane-netlist $flat/lane.v --top-spef "$flat/top_{corner}.spef" \
  --lane-spef "$flat/lane_{corner}.spef" --sdc "$cases/check-flat/case_{mode}.sdc"

# a -reference_pin on a lane's clock port, a hierarchical pin in the flat
# netlist: sta crashed on it (exit -11) until the session took the pin's leaf
expect check-flat-reference 1 '^shift +slow +setup .* MISS$' \
  $checks flat --threads 1 --out $out/check-flat-reference --top-module case_top --lanes u_lane0,u_lane1 --modes shift \
  --top-netlist $flat/top.v --lane-netlist $flat/lane.v --top-spef "$flat/top_{corner}.spef" \
  --lane-spef "$flat/lane_{corner}.spef" --sdc "$cases/check-flat/case_{mode}.sdc"

# without --estimate a missing SPEF stops the run
expect check-flat-no-spef 2 'not found \(a run on placed data needs --estimate\)' \
  $checks flat --threads 1 --out $out/check-flat-no-spef --top-module case_top --lanes u_lane0,u_lane1 --modes func \
  --top-netlist $flat/top.v --lane-netlist $flat/lane.v --top-spef "$flat/none_{corner}.spef" \
  --lane-spef "$flat/lane_{corner}.spef" --sdc "$cases/check-flat/case_{mode}.sdc"

stagger=$out/check-stagger/case
expect check-stagger 1 '^slow +0-1 .* MISS$' \
  $checks stagger --threads 1 --out $out/check-stagger --top-module case_top \
  --top-netlist $stagger/top.v --lane-netlist $stagger/lane.v --top-spef "$stagger/top_{corner}.spef" \
  --lane-spef "$stagger/lane_{corner}.spef" --sdc "$cases/check-stagger/case_{mode}.sdc"

ports=$out/check-port-clocks/case
expect check-port-clocks 1 '^rcc_lane +func +slow .* a +MISS$' \
  $checks port-clocks --threads 1 --out $out/check-port-clocks --levels rcc_lane --modes func \
  --lane-module case_lane --lane-netlist $ports/lane.v --lane-spef "$ports/lane_{corner}.spef" \
  --sdc "$cases/check-port-clocks/case_{mode}.sdc"

# a top register into a lane's scan input, a chain crossing that the shift
# SDC's cut between groups hides
shift=$out/check-shift/case
expect check-shift 1 '^shift +slow +lifted +hold +top +u_lane0 .* MISS +1$' \
  $checks shift --threads 1 --out $out/check-shift --top-module case_top --lane-module case_lane --lanes u_lane0,u_lane1 \
  --top-netlist $shift/top.v --lane-netlist $shift/lane.v --top-spef "$shift/top_{corner}.spef" \
  --lane-spef "$shift/lane_{corner}.spef" --lane-views "$shift/lane_{corner}.lib" --sdc "$cases/check-shift/{level}_{mode}.sdc"

# a loaded lane net missing from the SPEF
expect check-shift-unannotated 1 '^rcc_lane +shift +slow +setup .* MISS$' \
  $checks shift --threads 1 --out $out/check-shift-unannotated --levels rcc_lane --lane-module case_lane \
  --lane-netlist $shift/lane.v --lane-spef "$shift/lane_unannotated_{corner}.spef" --sdc "$cases/check-shift/{level}_{mode}.sdc"

outline=$out/check-outline/case
expect check-outline 1 '^pelmo_rcc +outline 4:1 .* MISS$' \
  $checks outline --out $out/check-outline --lane-odb $outline/lane.odb --top-odb $outline/top.odb

hold=$out/check-hold-area/case
expect check-hold-area 1 '^rcc_lane +20 .* MISS$' \
  $checks hold-area --out $out/check-hold-area --levels rcc_lane --lane-odb $hold/block.odb

echo "selftest: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
