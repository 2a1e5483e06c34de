#!/usr/bin/env bash
# Power grid of the checked-out flow rebuilt on copies of placed databases, for IR trials:
#   bash scripts/grid_trial.sh LANE_PLACED.odb TOP_PLACED.odb OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: bash scripts/grid_trial.sh LANE_PLACED.odb TOP_PLACED.odb OUT_DIR"
  exit 2
fi
lane_odb=$1
top_odb=$2
out=$3
for file in "$lane_odb" "$top_odb"; do
  if [ ! -s "$file" ]; then
    echo "grid_trial: $file not found"
    exit 2
  fi
done
mkdir -p "$out/rcc_lane" "$out/pelmo_rcc"

export FLOW_DIR=${FLOW_DIR:-flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
export NUM_THREADS=${NUM_THREADS:-3}
export LANE_BUILD_DIR=$out/rcc_lane

# A session fails on its exit status, on any error line and on a missing output.
session() {
  local log=$1
  local output=$2
  local script=$3
  rm -f "$output"
  local status=0
  openroad -no_init -no_splash -threads "$NUM_THREADS" -exit "$script" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -qE '^\[ERROR|^FLOW-FAIL|^Error' "$log" || [ ! -s "$output" ]; then
    echo "grid_trial: $script failed, see $log"
    exit 1
  fi
}

# The placed grid goes, with every supply pin, so that the pdn stage starts as
# it does on a floorplan.
strip_grid() {
  local input=$1
  local command=$2
  cat > "$out/strip.tcl" <<STRIP
read_db $input
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [\$block findNet \$name]
  foreach swire [\$net getSWires] {
    odb::dbSWire_destroy \$swire
  }
  set bterm [\$block findBTerm \$name]
  if {\$bterm ne "NULL"} {
    foreach pin [\$bterm getBPins] {
      odb::dbBPin_destroy \$pin
    }
  }
}
$command
STRIP
}

# lane: grid, then the abstract that the top reads
strip_grid "$lane_odb" "write_db $out/rcc_lane/2_1_floorplan.odb"
session "$out/rcc_lane/strip.log" "$out/rcc_lane/2_1_floorplan.odb" "$out/strip.tcl"
BLOCK=rcc_lane BUILD_DIR=$out/rcc_lane session "$out/rcc_lane/pdn.log" "$out/rcc_lane/2_floorplan.odb" "$FLOW_DIR/lib/pdn.tcl"
cp "$out/rcc_lane/2_floorplan.odb" "$out/rcc_lane/3_1_gpl.odb"
BLOCK=rcc_lane BUILD_DIR=$out/rcc_lane session "$out/rcc_lane/abstract.log" "$out/rcc_lane/rcc_lane.lef" "$FLOW_DIR/lib/abstract.tcl"

# top: its lanes take the new abstract, read under a name of its own and
# swapped in, since pdngen put no via on the lanes' pins in a top read back
# from DEF
sed 's/\brcc_lane\b/rcc_lane_trial/g' "$out/rcc_lane/rcc_lane.lef" > "$out/pelmo_rcc/rcc_lane_trial.lef"
strip_grid "$top_odb" "read_lef $out/pelmo_rcc/rcc_lane_trial.lef
set trial [[ord::get_db] findMaster rcc_lane_trial]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq \"rcc_lane\"} {
    \$inst swapMaster \$trial
  }
}
write_db $out/pelmo_rcc/2_1_floorplan.odb"
session "$out/pelmo_rcc/strip.log" "$out/pelmo_rcc/2_1_floorplan.odb" "$out/strip.tcl"
BLOCK=pelmo_rcc BUILD_DIR=$out/pelmo_rcc session "$out/pelmo_rcc/pdn.log" "$out/pelmo_rcc/2_floorplan.odb" "$FLOW_DIR/lib/pdn.tcl"

echo "grid_trial: $out/rcc_lane/2_floorplan.odb and $out/pelmo_rcc/2_floorplan.odb"
