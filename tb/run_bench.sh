#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh  Builds the top testbench once and runs every listed run
# ===========================================================================
# Usage: tb/run_bench.sh [run filter]   (from the repository root)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
period_ns=1.01725
filter=${1:-}

# sources
rtl=${BENCH_RTL:-rtl}
files=(tb/models/*.sv "$rtl"/common/*.sv)
while read -r line; do
  [ -n "$line" ] && files+=("$rtl/${line#rtl/}")
done < <(cat "$rtl"/tile/files.f "$rtl"/top/files.f | sed -e 's/#.*//' -e '/^\s*$/d')
files+=(tb/voc_ahb_master.sv tb/voc_feat_driver.sv tb/voc_pcm_monitor.sv tb/voc_tb.sv)

# build
mkdir -p "$build"
start=$(date +%s.%N)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module voc_tb -O2 --Mdir "$build/obj" -o voc_tb \
  "${files[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Verilator puts the testbench's processes into one function of about
# 230,000 lines, which takes two minutes to compile at -O2 and 13 s at -O0.
# BENCH_TB_OPT=-O0 builds quickly, and the runs then take about 9% longer.
cat > "$build/tb_opt.mk.new" << EOF
Vvoc_tb___024root__0.o: ../tb_opt.mk
Vvoc_tb___024root__0.o: private override OPT_FAST = ${BENCH_TB_OPT:--O2}
Vvoc_tb___024root__0.o: private override VK_PCH_I_FAST = -include Vvoc_tb__pch.h
EOF
if cmp -s "$build/tb_opt.mk.new" "$build/tb_opt.mk"; then
  rm "$build/tb_opt.mk.new"
else
  mv "$build/tb_opt.mk.new" "$build/tb_opt.mk"
fi
make -s -C "$build/obj" -f Vvoc_tb.mk -f ../tb_opt.mk -j "${BENCH_JOBS:-4}" \
  OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2 >> "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# runs
failed=0
total=0
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("tb/runs.json"))]')
for run in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$run" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,._-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/voc_tb" $run ${BENCH_PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1 || true
  took=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $took" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ -z "$last" ] && last="BENCH FAIL (no verdict)"
  [ "$last" = "BENCH PASS" ] || failed=1
  printf '%-58s %-12s %6.1f s\n' "$name" "$last" "$took"
  grep -E '^FIGURE' "$log" || true
done
printf 'runs %.1f s\n' "$total"
exit $failed
