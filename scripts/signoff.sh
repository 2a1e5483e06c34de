#!/usr/bin/env bash
# Both levels from synthesis to GDS, sign-off of each, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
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

# The lane first, since the top reads its abstract, views and GDS.
run lane_build make -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS="$threads" final gds abstract views
lane_built=$?

# The lane's sign-off runs beside the top's build, at four cores, so that the
# two together stay within the machine (15 cores, 47 GB).
if [ "$lane_built" -eq 0 ]; then
  run rcc_lane signoff run signoff/rcc_lane.toml -j 4 --record --out build/signoff/rcc_lane &
  lane_signoff=$!
  run top_build make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS="$threads" LANE_REBUILD=0 final gds
  top_built=$?
  wait "$lane_signoff"
else
  echo "top_build: not run, the lane's build failed" > "$summary_dir/top_build"
  top_built=1
fi

# In r33 the top's run at -j 6 beside the lane's was killed for memory in its
# DRC (its main process at 17.5 GB, two tiled DRC decks at 13.6 GB each, on a
# 47 GB machine), so the top runs alone at -j 2. The top's levels item reads
# the lane's run, so the levels check runs again once both have ended.
if [ "$top_built" -eq 0 ]; then
  run pelmo_rcc signoff run signoff/pelmo_rcc.toml -j 2 --record --out build/signoff/pelmo_rcc
  run pelmo_rcc_levels signoff run signoff/pelmo_rcc.toml --only levels --out build/signoff/pelmo_rcc_levels
fi

# The project's checks of what the command does not measure, three at a time:
# each writes its own folder under build/checks and runs at most two STA or IR
# sessions, and nothing else runs by then. In r36 they ran one after the other
# and the port-clocks check alone took 507 s.
run checks make -k -j 3 checks

status=0
for name in lane_build rcc_lane top_build pelmo_rcc pelmo_rcc_levels checks; do
  if [ -f "$summary_dir/$name" ]; then
    cat "$summary_dir/$name"
    grep -q ": exit 0" "$summary_dir/$name" || status=1
  else
    echo "$name: no result"
    status=1
  fi
done
exit "$status"
