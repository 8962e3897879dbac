#!/usr/bin/env bash
# ===========================================================================
# four_state.sh  Four-state Icarus run of one level after reset
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
mode=${2:-check}
timeout_s=900

case $level in
  tile) design=designs/voc_tile.json ; bench=scripts/four_state/four_state_tile_tb.sv ;;
  top)  design=design.json           ; bench=scripts/four_state/four_state_top_tb.sv ;;
  *)    echo "FOUR STATE FAIL: unknown level $level"; exit 1 ;;
esac

fail() {
  echo "FOUR STATE FAIL: $level: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

work=build/checks/four_state_$level
[ "$mode" = selftest ] && work=build/checks/four_state_selftest_$level
rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#files[@]} -gt 0 ] || fail "$design lists no files"
for file in "${files[@]}" tb/models/*.sv "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done

# The self-test removes the reset of one control register in a copy of
# its file, and the run must then fail.
if [ "$mode" = selftest ]; then
  case $level in
    tile) victim=rtl/tile/voc_tile_out.sv ; edit='/^ *level *<= 4.d0;$/d' ;;
    top)  victim=rtl/top/voc_frame_buffer.sv ; edit='/^ *occupied *<= 3.b000;$/d' ;;
  esac
  copy=$work/$(basename "$victim")
  sed "$edit" "$victim" > "$copy"
  removed=$(diff "$victim" "$copy" | grep -c '^<')
  [ "$removed" -eq 1 ] || fail "self-test: '$edit' removes $removed lines of $victim, not one"
  echo "planted fault: removed from $victim: $(diff "$victim" "$copy" | grep '^<' | sed 's/^< *//')"
  for index in "${!files[@]}"; do
    [ "${files[$index]}" = "$victim" ] && files[$index]=$copy
  done
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2012 -o "$work/sim.vvp" -s "four_state_${level}_tb" \
  tb/models/*.sv "${files[@]}" "$bench" > "$work/iverilog.log" 2>&1 \
  || { grep -v 'warning\|sorry' "$work/iverilog.log" | tail -20; fail "iverilog could not build the bench (log $work/iverilog.log)"; }

timeout $timeout_s vvp -n "$work/sim.vvp" > "$work/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past $timeout_s s"
grep "^FOUR STATE" "$work/simulation.log" | head -12
unread=$(grep -v -e '^FOUR STATE' -e '\$finish called' "$work/simulation.log" | head -3)
[ -z "$unread" ] || fail "unread simulation lines (an RTL assertion?): $unread"
verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$work/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict (exit $status, log $work/simulation.log)"
echo "$level: $(( $(date +%s) - start )) s"

if [ "$mode" = selftest ]; then
  if [[ "$verdict" == "FOUR STATE FAIL"* ]]; then
    echo "FOUR STATE SELFTEST PASS: $level: the planted fault was caught"
    exit 0
  fi
  echo "FOUR STATE SELFTEST FAIL: $level: the planted fault was not caught"
  exit 1
fi
[[ "$verdict" == "FOUR STATE PASS"* ]]
