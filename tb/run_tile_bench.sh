#!/usr/bin/env bash
# ===========================================================================
# run_tile_bench.sh  Builds and runs the tile's own testbench
# ===========================================================================
# Usage: tb/run_tile_bench.sh   (from the repository root)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${TILE_BENCH_BUILD:-build/tile_bench}
period_ns=1.01725

# sources: the tile's RTL and the bench files of the extra bench
files=(tb/models/*.sv rtl/common/voc_pkg.sv rtl/common/voc_clkgate.sv rtl/common/voc_sram_r.sv
       rtl/common/voc_sram_v.sv rtl/common/voc_sram_w.sv rtl/common/voc_sync2.sv)
while read -r line; do
  [ -n "$line" ] && files+=("$line")
done < <(sed -e 's/#.*//' -e '/^\s*$/d' rtl/tile/files.f)
mapfile -t bench < <(python3 -c '
import tomllib
bench = tomllib.load(open("signoff/voc_tile.toml", "rb"))["extra_bench"][0]
print(bench["top"])
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)')
top=${bench[0]}
read -r -a bench_files <<< "${bench[1]}"
runs=("${bench[@]:2}")
[ ${#runs[@]} -gt 0 ] || { echo "no tile bench runs in signoff/voc_tile.toml"; exit 1; }

# build
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -O2 --Mdir "$build/obj" -o "$top" -CFLAGS -O2 --build-jobs 4 -j 4 \
  "${files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# runs
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,._-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/$top" $run +period_ns=$period_ns > "$log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ -z "$last" ] && last="BENCH FAIL (no verdict)"
  [ "$last" = "BENCH PASS" ] || failed=1
  printf '%-62s %-12s %6.2f s\n' "$name" "$last" "$took"
done
exit $failed
