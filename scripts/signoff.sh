#!/usr/bin/env bash
# Sign-off of both levels on the built layouts, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/signoff
summary_dir=build/signoff/summary
rm -rf "$summary_dir"
mkdir -p "$summary_dir"

# One line a run in the summary folder: its exit status and the command's verdict.
run() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  "$@" > "$log" 2>&1
  local result=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  echo "$name: exit $result ${verdict:-no verdict}" > "$summary_dir/$name"
  return "$result"
}

# The two levels' whole runs one after the other. In r33 the top's run at
# -j 6 beside the lane's was killed for memory in its DRC (its main process at
# 17.5 GB, two tiled DRC decks at 13.6 GB each, on a 47 GB machine); alone at
# -j 2 it ran one deck at a time and ended in about two hours. The top's
# levels item reads the lane's run, so the levels check runs again on its own
# once both have ended.
run rcc_lane signoff run signoff/rcc_lane.toml -j 8 --record --out build/signoff/rcc_lane
run pelmo_rcc signoff run signoff/pelmo_rcc.toml -j 2 --record --out build/signoff/pelmo_rcc
run pelmo_rcc_levels signoff run signoff/pelmo_rcc.toml --only levels --out build/signoff/pelmo_rcc_levels

# the project's checks of what the command does not measure
run checks make -k checks

status=0
for name in rcc_lane pelmo_rcc pelmo_rcc_levels checks; do
  if [ -f "$summary_dir/$name" ]; then
    cat "$summary_dir/$name"
    grep -q ": exit 0 " "$summary_dir/$name" || status=1
  else
    echo "$name: no result"
    status=1
  fi
done
exit "$status"
