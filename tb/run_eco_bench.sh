#!/usr/bin/env bash
# ===========================================================================
# run_eco_bench.sh  Top testbench on the ECO revision's RTL
# ===========================================================================
# Usage: tb/run_eco_bench.sh [run filter]   (from the repository root)
#   BENCH_RTL    RTL folder, default $ECO_DIR/rtl (make eco-rtl)
#   BENCH_BUILD  build folder, default build/eco/bench

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${BENCH_RTL:-${ECO_DIR:-build/eco}/rtl}
build=${BENCH_BUILD:-build/eco/bench}
period_ns=1.01725
filter=${1:-}

[ -f "$rtl/top/voc_arbiter.sv" ] || { echo "ECO BENCH FAIL: no RTL in $rtl (make eco-rtl)"; exit 1; }

# sources
files=(tb/models/*.sv "$rtl"/common/*.sv)
while read -r line; do
  [ -n "$line" ] && files+=("$rtl/${line#rtl/}")
done < <(cat rtl/tile/files.f rtl/top/files.f | sed -e 's/#.*//' -e '/^\s*$/d')
files+=(tb/voc_ahb_master.sv tb/voc_feat_driver.sv tb/voc_pcm_monitor.sv tb/voc_tb.sv)
files+=(tb/eco/voc_arbiter_checks.sv tb/eco/voc_arbiter_bind.sv)

# build
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module voc_tb -O2 --Mdir "$build/obj" -o voc_tb \
  -CFLAGS -O2 --build-jobs 4 -j 4 \
  "${files[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf 'build %.1f s from %s\n' "$(echo "$(date +%s.%N) - $start" | bc)" "$rtl"

# arbiter alone
failed=0
start=$(date +%s.%N)
unit_log=$build/arbiter.log
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module voc_arbiter_tb -O2 --Mdir "$build/arbiter_obj" -o voc_arbiter_tb --build-jobs 4 -j 4 \
     "$rtl/top/voc_arbiter.sv" tb/eco/voc_arbiter_checks.sv tb/eco/voc_arbiter_tb.sv \
     > "$build/arbiter_build.log" 2>&1; then
  "$build/arbiter_obj/voc_arbiter_tb" > "$unit_log" 2>&1 || true
else
  cp "$build/arbiter_build.log" "$unit_log"
fi
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$unit_log" | tail -1 || true)
[ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
if grep -qE '^%Error|^BENCH ERROR' "$unit_log"; then
  verdict="BENCH FAIL"
fi
[ "$verdict" = "BENCH PASS" ] || failed=1
printf '%-64s %-12s %6.1f s\n' "arbiter alone" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)"
grep -m3 -E '^%Error|^BENCH ERROR' "$unit_log" | sed 's/^/  /' || true
grep -E '^ARBITER COVER' "$unit_log" | sed 's/^ARBITER COVER /  cover /' || true

# runs
declare -A is_directed
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("tb/runs.json"))]')
mapfile -t directed < <(python3 -c 'import json; [print(r) for r in json.load(open("tb/eco/runs.json"))]')
for run in "${directed[@]}"; do
  is_directed[$run]=1
done
runs+=("${directed[@]}")

# Every run needs BENCH PASS, no assertion message and the checker's
# counts. A directed run must also see an urgent tile granted ahead of the
# rotating order, or it has not tested the rule.
total=0
names=()
for run in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$run" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,._-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/voc_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $took" | bc)

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  reason=""
  if grep -qE '^%Error|Assertion failed|arbiter: ' "$log"; then
    reason=$(grep -m1 -E 'arbiter: |^%Error' "$log")
  elif ! grep -q '^ARBITER COVER decisions' "$log"; then
    reason="no counts from the arbiter checks"
  elif [ -n "${is_directed[$run]:-}" ]; then
    ahead=$(awk '/^ARBITER COVER (one|several)_urgent_ahead/ { sum += $4 } END { print sum + 0 }' "$log")
    [ "$ahead" -gt 0 ] || reason="no urgent tile granted ahead of the rotating order"
  fi
  if [ "$verdict" != "BENCH PASS" ] || [ -n "$reason" ]; then
    failed=1
    [ "$verdict" = "BENCH PASS" ] && verdict="BENCH FAIL"
  fi
  printf '%-64s %-12s %6.1f s\n' "$name" "$verdict" "$took"
  [ -n "$reason" ] && echo "  $reason"
  grep -E '^FIGURE' "$log" || true
  awk '/^ARBITER COVER/ { value[$3] = $4 }
       END { if ("decisions" in value)
               printf "  highest level %d, urgent ahead %d (one) %d (several), rotated %d, level fell %d\n",
                      value["highest_level"], value["one_urgent_ahead"], value["several_urgent_ahead"],
                      value["several_urgent_rotated"], value["level_fell_in_grant"] }' "$log"
  names+=("$log")
done
printf 'runs %.1f s\n' "$total"

# cover counts over all runs
[ ${#names[@]} -gt 0 ] || { echo "ECO BENCH FAIL: no run matches $filter"; exit 1; }
awk '/^ARBITER COVER/ {
       if ($3 == "highest_level") { if ($4 > count[$3]) count[$3] = $4 }
       else count[$3] += $4
       if (!($3 in order)) { order[$3] = ++items; name[items] = $3 }
     }
     END { for (i = 1; i <= items; i++) printf "cover %-24s %10d\n", name[i], count[name[i]] }' "${names[@]}"
exit $failed
