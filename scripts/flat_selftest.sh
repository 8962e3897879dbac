#!/usr/bin/env bash
# ===========================================================================
# flat_selftest.sh  Planted faults for flat timing and clock skew
# ===========================================================================

# Each fault is planted in a copy of the views that make flat-views wrote,
# and the script must fail on it with the message given, which its run on
# the unchanged views must not print.

set -uo pipefail
cd "$(dirname "$0")/.."

views=${FLAT_VIEWS:-build/flat/views}
work=build/flat/selftest
threads=${FLAT_THREADS:-3}
rm -rf "$work"
mkdir -p "$work"
failures=0

export FLAT_CORNER=SS
export FLAT_DIR=$work
export FLAT_TOP_NETLIST=$views/inanga_voc.v
export FLAT_TOP_SPEF=$views/inanga_voc.spef
export FLAT_TILE_NETLIST=$views/voc_tile.v
export FLAT_TILE_SPEF=$views/voc_tile.spef

run() {
  local label=$1 script=$2
  shift 2
  env "$@" sta -no_init -exit -threads "$threads" "scripts/$script" > "$work/$label.log" 2>&1
  echo $? > "$work/$label.status"
}

check() {
  local label=$1 baseline=$2 expect=$3
  local log="$work/$label.log"
  if grep -Eq "FAIL: .*$expect" "$work/$baseline.log"; then
    echo "$label: not shown, the unchanged views already fail with '$expect'"
    failures=$((failures + 1))
  elif [ "$(cat "$work/$label.status")" -ne 0 ] && grep -Eq "FAIL: .*$expect" "$log"; then
    echo "$label: caught ($(grep -Em1 "FAIL: .*$expect" "$log"))"
  else
    echo "$label: NOT caught (exit $(cat "$work/$label.status"), wanted '$expect')"
    failures=$((failures + 1))
  fi
}

# ---------------------------------------------------------------------------
# Planted copies
# ---------------------------------------------------------------------------

# tile parasitics without the first net that stays inside the tile
internal=$(awk '/^\*D_NET / { net = $2; port = 0 }
                /^\*P / { port = 1 }
                /^\*END/ && net != "" && !port { print net; exit }' "$FLAT_TILE_SPEF")
awk -v net="$internal" '/^\*D_NET / { skip = ($2 == net) }
                        !skip { print }
                        /^\*END/ { skip = 0 }' "$FLAT_TILE_SPEF" > "$work/tile_without_net.spef"

# top constraints that name a port the top does not have
cp constraints/inanga_voc.sdc "$work/unmatched.sdc"
echo "set_load 5 [get_ports pcm_tspare]" >> "$work/unmatched.sdc"

# top parasitics with 1000 times the resistance on the clock wire of
# u_tile3, found through the name map if the SPEF has one
tile=$(awk '$1 ~ /^\*[0-9]+$/ && $2 == "u_tile3" { print $1; exit }
            /^\*D_NET/ { print "u_tile3"; exit }' "$FLAT_TOP_SPEF")
awk -v pin="$tile:clk" '/^\*D_NET / { net = $0 }
                        $1 == "*I" && $2 == pin { print net; exit }' "$FLAT_TOP_SPEF" > "$work/clock_net.txt"
awk -v header="$(cat "$work/clock_net.txt")" '
  /^\*D_NET / { scale = ($0 == header) }
  /^\*RES/ { in_res = 1; print; next }
  /^\*END/ { in_res = 0 }
  scale && in_res && NF == 4 { $4 = $4 * 1000 }
  { print }' "$FLAT_TOP_SPEF" > "$work/top_slow_clock.spef"

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

run timing_baseline flat_timing.tcl
run timing_missing flat_timing.tcl FLAT_TILE_SPEF="$work/absent.spef"
run timing_unannotated flat_timing.tcl FLAT_TILE_SPEF="$work/tile_without_net.spef"
run timing_unmatched flat_timing.tcl FLAT_SDC="$work/unmatched.sdc"

check timing_missing timing_baseline "tile_spef .* is missing"
check timing_unannotated timing_baseline "drivers without parasitics"
check timing_unmatched timing_baseline "constraints: .*pcm_tspare.* not found"

# ---------------------------------------------------------------------------
# Clock skew
# ---------------------------------------------------------------------------

run skew_baseline clock_skew.tcl
run skew_slow_tile clock_skew.tcl FLAT_TOP_SPEF="$work/top_slow_clock.spef"

check skew_slow_tile skew_baseline "core clock arrivals spread over"

if [ $failures -ne 0 ]; then
  echo "flat_selftest: $failures planted faults not shown"
  exit 1
fi
echo "flat_selftest: every planted fault caught"
