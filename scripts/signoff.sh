#!/usr/bin/env bash
# Sign-off of both levels on the built layouts, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
summary=()

run() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  mkdir -p build/signoff
  "$@" > "$log" 2>&1
  local result=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  summary+=("$name: exit $result ${verdict:-no verdict}")
  [ "$result" -eq 0 ] || status=1
}

# the lane first, since the top's levels check reads its run
run rcc_lane signoff run signoff/rcc_lane.toml -j 8 --record --out build/signoff/rcc_lane
run pelmo_rcc signoff run signoff/pelmo_rcc.toml -j 8 --record --out build/signoff/pelmo_rcc

# the project's checks of what the command does not measure
run checks make -k checks

printf '%s\n' "${summary[@]}"
exit "$status"
