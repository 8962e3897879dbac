#!/usr/bin/env bash
# ===========================================================================
# eco_frozen_tiles.sh  Tile views, GDS and places, ECO against base
# ===========================================================================
# Usage: scripts/eco_frozen_tiles.sh BASE_VIEWS BASE_TILE_GDS ECO_VIEWS BASE_DEF ECO_DEF

# The ECO revision reads its own copies of the tile's abstract, Liberty
# views and GDS. Each must equal the base revision's file byte for byte
# (SHA-256), and every tile instance must keep its master, status, place
# and orientation in the routed top's DEF.

set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 BASE_VIEWS BASE_TILE_GDS ECO_VIEWS BASE_DEF ECO_DEF" >&2
  exit 2
fi
base_views=$1
base_gds=$2
eco_views=$3
base_def=$4
eco_def=$5
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

digest() {
  sha256sum "$1" | cut -d' ' -f1
}

# views and layout
pairs=()
for view in voc_tile.lef voc_tile_slow.lib voc_tile_typical.lib voc_tile_fast.lib; do
  pairs+=("$base_views/$view" "$eco_views/$view")
done
pairs+=("$base_gds" "$eco_views/voc_tile.gds")

for ((i = 0; i < ${#pairs[@]}; i += 2)); do
  base=${pairs[i]}
  eco=${pairs[i + 1]}
  if [ ! -f "$base" ] || [ ! -f "$eco" ]; then
    fail "missing $([ -f "$base" ] && echo "$eco" || echo "$base")"
    continue
  fi
  base_sum=$(digest "$base")
  eco_sum=$(digest "$eco")
  if [ "$base_sum" != "$eco_sum" ]; then
    fail "$eco differs from $base (sha256 $eco_sum, base $base_sum)"
  else
    echo "same: $(basename "$eco") sha256 $eco_sum"
  fi
done

# tile instances in the routed top
tile_rows() {
  awk '/^COMPONENTS /{on = 1; next} /^END COMPONENTS/{on = 0}
       on { row = row " " $0 } on && /;[[:space:]]*$/ { print row; row = "" }' "$1" |
    grep -E '^ *- u_tile[0-9]+ ' | tr -s ' ' | sort
}
for def in "$base_def" "$eco_def"; do
  [ -f "$def" ] || fail "missing $def"
done
if [ -f "$base_def" ] && [ -f "$eco_def" ]; then
  base_tiles=$(tile_rows "$base_def")
  eco_tiles=$(tile_rows "$eco_def")
  count=$(echo -n "$base_tiles" | grep -c 'u_tile')
  if [ "$count" -ne 8 ]; then
    fail "$base_def holds $count tile instances, not 8"
  elif [ "$base_tiles" != "$eco_tiles" ]; then
    fail "tile instances differ between the base and the ECO DEF:"
    diff <(echo "$base_tiles") <(echo "$eco_tiles")
  else
    echo "same: 8 tile instances (master, status, place, orientation)"
  fi
fi

if [ "$failures" -gt 0 ]; then
  echo "ECO FROZEN TILES FAIL: $failures differences"
  exit 1
fi
echo "ECO FROZEN TILES PASS"
