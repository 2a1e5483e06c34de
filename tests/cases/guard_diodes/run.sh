#!/usr/bin/env bash
# Self-test of the guard diode check (flow/lib/guard_check.tcl) on the databases that case.py
# writes: each case must end with its expected status and, where it must fail, list each
# expected kind of miss.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/checks/guard-diodes-selftest
rm -rf "$out"
mkdir -p "$out"
openroad -python -no_init -exit tests/cases/guard_diodes/case.py "$out/cases" > "$out/cases.log" 2>&1 \
  || { echo "guard diode selftest: cases not written; see $out/cases.log"; exit 1; }
bad=0
while read -r name expected kinds; do
  GUARD_ODB="$out/cases/$name.odb" GUARD_REPORT="$out/$name.txt" \
    openroad -no_init -exit flow/lib/guard_check.tcl > "$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "guard diode selftest: $name gave exit $status, expected $expected; see $out/$name.log"
    bad=1
    continue
  fi
  missing=0
  for kind in ${kinds//,/ }; do
    [ "$kind" = "-" ] && continue
    grep -q "^$kind " "$out/$name.txt" || { echo "guard diode selftest: $name lists no $kind; see $out/$name.txt"; missing=1; bad=1; }
  done
  [ "$missing" -eq 0 ] && echo "guard diode selftest: $name ended with exit $status as it should ($kinds)"
done <<'CASES'
good 0 -
far_input 1 UNGUARDED,STRAY
missing_gate 1 UNGUARDED
wrong_net 1 UNGUARDED,STRAY
buffered 1 UNGUARDED
port_alone 1 UNGUARDED
no_settings 2 -
CASES
exit $bad
