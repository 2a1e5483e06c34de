#!/usr/bin/env bash
# Self-test of the strict antenna check (scripts/antenna_strict.py) on the layouts that
# make_cases.py writes: each case must end with its expected status and, where it must
# fail, with a marker of the expected rule.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/checks/antenna-selftest
mkdir -p "$out"
python3 tests/cases/antenna/make_cases.py "$out/cases" || { echo "antenna selftest: cases not written"; exit 1; }
bad=0
while read -r name expected rule; do
  python3 scripts/antenna_strict.py --gds "$out/cases/$name.gds" --top antenna_case --out "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "antenna selftest: $name gave exit $status, expected $expected; see $out/$name.log"
    bad=1
  elif [ "$rule" != "-" ] && ! grep -q "^  $rule at" "$out/$name.log"; then
    echo "antenna selftest: $name failed without a $rule marker; see $out/$name.log"
    bad=1
  elif [ "$expected" -ne 0 ]; then
    echo "antenna selftest: $name failed as it should ($rule)"
  else
    echo "antenna selftest: $name passed as it should"
  fi
done <<'CASES'
plate_m1 1 Ant.b_Metal1
plate_m1_diode 0 -
plate_m4_diode_m5 1 Ant.b_Metal4
CASES
exit $bad
