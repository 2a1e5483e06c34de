#!/usr/bin/env bash
# Self-test of the cut DRC check (scripts/cut_drc.py) on the layouts that make_cases.py writes:
# each case must end with its expected status and, where it must fail, with a judged marker of
# each expected rule.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/checks/cut-drc-selftest
mkdir -p "$out"
python3 tests/cases/cut_drc/make_cases.py "$out/cases" || { echo "cut drc selftest: cases not written"; exit 1; }
bad=0
while read -r name expected rules; do
  python3 scripts/cut_drc.py --gds "$out/cases/$name.gds" --top cut_case --block blk \
    --out "$out/$name" --threads 2 > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "cut drc selftest: $name gave exit $status, expected $expected; see $out/$name.log"
    bad=1
    continue
  fi
  missing=0
  for rule in ${rules//,/ }; do
    [ "$rule" = "-" ] && continue
    grep -q "^    $rule at" "$out/$name.log" || { echo "cut drc selftest: $name has no judged $rule marker; see $out/$name.log"; missing=1; bad=1; }
  done
  [ "$missing" -eq 0 ] && echo "cut drc selftest: $name ended with exit $status as it should ($rules)"
done <<'CASES'
fill_over_block 1 TM1Fil.c,TM1Fil.a1
fill_clear 0 -
no_block 2 -
own_fault 0 -
own_and_top 1 TM1Fil.c
two_blocks 1 TM1Fil.c
tm1_fill_space 1 TM1Fil.b
tm2_fill_wide 1 TM2Fil.a1
tm2_fill_space 1 TM2Fil.b
m3_fill_corner 1 M3Fil.c
CASES
exit $bad
