#!/usr/bin/env bash
# ===========================================================================
# check_floorplan_selftest.sh  Planted faults for check_floorplan.tcl
# ===========================================================================

# The floorplan check must pass on the placed tile and fail on each copy
# below with the message given: an SRAM turned R90, and settings that let
# the tile route on M7. Given the placed top as well, it must pass on it
# and fail on a copy with tile t2 unmirrored.

set -uo pipefail
cd "$(dirname "$0")/.."

placed=$(realpath "$1")
top_placed=${2:-}
work=build/check_floorplan_selftest
rm -rf "$work"
mkdir -p "$work"
cp "$(dirname "$placed")/2_floorplan.odb" "$work/"
config=$(realpath flow/tile/config.mk)
openroad_cmd=(openroad -no_init -threads 8 -exit)
failures=0

run_check() {
  local label=$1 odb=$2 tile_config=$3 expect=$4 level=${5:-tile}
  local log="$work/$label.log"
  LEVEL=$level PLACED_ODB=$odb TILE_CONFIG=$tile_config \
    "${openroad_cmd[@]}" scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "$label: passes, as it must"
    else
      echo "$label: FAILED on the clean tile"; grep "FLOORPLAN FAIL" "$log"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "FLOORPLAN FAIL: .*$expect" "$log"; then
    echo "$label: caught ($(grep -m1 "FLOORPLAN FAIL" "$log"))"
  else
    echo "$label: NOT caught (exit $status, wanted '$expect')"
    failures=$((failures + 1))
  fi
}

# clean copy
cp "$placed" "$work/clean.odb"
run_check clean "$work/clean.odb" "$config" pass

# an SRAM turned R90
cat > "$work/rotate.tcl" <<TCL
read_db $work/clean.odb
foreach inst [[ord::get_db_block] getInsts] {
  if { [[\$inst getMaster] isBlock] } {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/rotated.odb
TCL
"${openroad_cmd[@]}" "$work/rotate.tcl" > "$work/rotate.log" 2>&1
run_check rotated_sram "$work/rotated.odb" "$config" "orientation R90"

# settings that route on M7
sed -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER    = M7/' "$config" > "$work/config_m7.mk"
run_check routing_m7 "$work/clean.odb" "$work/config_m7.mk" "MAX_ROUTING_LAYER is M7"

# tile t2 in R0 at the top
if [ -n "$top_placed" ] && [ -f "$top_placed" ]; then
  cp "$top_placed" "$work/top_clean.odb"
  run_check top_clean "$work/top_clean.odb" "$config" pass top
  cat > "$work/unmirror.tcl" <<TCL
read_db $work/top_clean.odb
foreach inst [[ord::get_db_block] getInsts] {
  if { [[\$inst getMaster] getName] == "voc_tile" && [string match *2 [\$inst getName]] } {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus FIRM
  }
}
write_db $work/top_unmirrored.odb
TCL
  "${openroad_cmd[@]}" "$work/unmirror.tcl" > "$work/unmirror.log" 2>&1
  run_check top_unmirrored_tile "$work/top_unmirrored.odb" "$config" "tile 2 is R0" top
else
  echo "top: not tested, no placed top database"
fi

echo "check_floorplan selftest: $failures failures"
[ "$failures" -eq 0 ]
