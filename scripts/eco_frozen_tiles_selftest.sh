#!/usr/bin/env bash
# ===========================================================================
# eco_frozen_tiles_selftest.sh  Planted faults for eco_frozen_tiles.sh
# ===========================================================================
# Usage: scripts/eco_frozen_tiles_selftest.sh   (after make top-eco; the
#        folders below may be given as BASE_VIEWS, BASE_GDS, BASE_DEF,
#        ECO_VIEWS and ECO_DEF)

# The check must pass on the ECO revision as built, and fail on a copy of
# its views with one byte of the slow Liberty view changed, and on a copy
# of its DEF with tile t3 turned.

set -uo pipefail
cd "$(dirname "$0")/.."

base_views=${BASE_VIEWS:-build/flow/top/views}
base_gds=${BASE_GDS:-build/flow/tile/results/asap7/voc_tile/base/6_final.gds}
base_def=${BASE_DEF:-build/flow/top/results/asap7/inanga_voc/base/6_final.def}
eco_views=${ECO_VIEWS:-build/flow/top_eco/views}
eco_def=${ECO_DEF:-build/flow/top_eco/results/asap7/inanga_voc/eco/6_final.def}
work=${SELFTEST_WORK:-build/eco_frozen_tiles_selftest}
failures=0

rm -rf "$work"
mkdir -p "$work/views"

run_check() {
  local label=$1 expect=$2
  shift 2
  scripts/eco_frozen_tiles.sh "$@" > "$work/$label.log" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -eq 1 ]; }; then
    echo "ok: $label ($expect)"
  else
    echo "FAIL: $label should $expect, exit $status ($work/$label.log)"
    failures=$((failures + 1))
  fi
}

run_check as_built pass "$base_views" "$base_gds" "$eco_views" "$base_def" "$eco_def"

# one byte of the slow view
for file in "$eco_views"/*; do
  ln -s "$(realpath "$file")" "$work/views/$(basename "$file")"
done
rm "$work/views/voc_tile_slow.lib"
cp "$eco_views/voc_tile_slow.lib" "$work/views/voc_tile_slow.lib"
printf 'X' | dd of="$work/views/voc_tile_slow.lib" bs=1 seek=100 conv=notrunc status=none
run_check changed_view fail "$base_views" "$base_gds" "$work/views" "$base_def" "$eco_def"

# tile t3 turned
sed -E 's/^( *- u_tile3 voc_tile .*\) )([A-Z0-9]+)( ;)/\1N\3/' "$eco_def" > "$work/turned.def"
if cmp -s "$eco_def" "$work/turned.def"; then
  echo "FAIL: no u_tile3 row to turn in $eco_def"
  failures=$((failures + 1))
else
  run_check turned_tile fail "$base_views" "$base_gds" "$eco_views" "$base_def" "$work/turned.def"
fi

if [ "$failures" -gt 0 ]; then
  echo "ECO FROZEN TILES SELFTEST FAIL: $failures"
  exit 1
fi
echo "ECO FROZEN TILES SELFTEST PASS"
