#!/usr/bin/env bash
# ===========================================================================
# eco_arbiter_delay.sh  Request-to-grant delay, base and ECO arbiter
# ===========================================================================
#
# Synthesizes the base arbiter and the one of eco/arbiter_level_priority.patch
# alone to ASAP7 RVT cells, times both from rb_req to rb_gnt at the slow
# corner without wires, and prints the ECO's extra delay.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/top_rtl/eco_delay
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/liberty" "$work/eco"

# ---------------------------------------------------------------------------
# Liberty, slow corner, RVT
# ---------------------------------------------------------------------------

for lib in "$lib_dir"/asap7sc7p5t_*_RVT_SS_*.lib.gz; do
  gunzip -c "$lib" > "$work/liberty/$(basename "$lib" .gz)"
done
cp "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$work/liberty/"

seq_lib=$work/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc_libs=""
for lib in "$work"/liberty/*.lib; do
  abc_libs="$abc_libs -liberty $lib"
done

# ---------------------------------------------------------------------------
# ECO revision of the arbiter
# ---------------------------------------------------------------------------

cp -r "$root/rtl" "$work/eco/"
(cd "$work/eco" && patch -s -p1 < "$root/eco/arbiter_level_priority.patch")

# ---------------------------------------------------------------------------
# Synthesis and timing
# ---------------------------------------------------------------------------

cat > "$work/arbiter.sdc" <<'SDC'
create_clock -name core_clk -period 1017.25 [get_ports clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [delete_from_list [all_inputs] [get_ports clk]]
set_load 1.0 [all_outputs]
SDC

for revision in base eco; do
  if [ "$revision" = base ]; then
    source_file=$root/rtl/top/voc_arbiter.sv
  else
    source_file=$work/eco/rtl/top/voc_arbiter.sv
  fi

  yosys -q -l "$work/$revision.yosys.log" -p "
    read_slang $source_file --top voc_arbiter
    synth -top voc_arbiter -flatten
    dfflibmap -liberty $seq_lib
    abc -D 1017 $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean
    tee -o $work/$revision.stat.txt stat $abc_libs
    write_verilog -noattr $work/$revision.v
  "

  cat > "$work/$revision.tcl" <<TCL
foreach lib [glob $work/liberty/*.lib] {
  read_liberty \$lib
}
read_verilog $work/$revision.v
link_design voc_arbiter
read_sdc $work/arbiter.sdc
report_checks -from [get_ports request*] -to [get_ports grant*] -path_delay max -digits 1
exit
TCL

  sta -no_init -exit "$work/$revision.tcl" > "$work/$revision.sta.txt" 2>&1
done

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

arrival() {
  awk '/data arrival time/ { print $1; exit }' "$1"
}

base_ps=$(arrival "$work/base.sta.txt")
eco_ps=$(arrival "$work/eco.sta.txt")
extra_ps=$(awk -v a="$eco_ps" -v b="$base_ps" 'BEGIN { printf "%.0f", a - b }')

printf 'base arbiter request to grant  %8.1f ps\n' "$base_ps"
printf 'ECO arbiter request to grant   %8.1f ps\n' "$eco_ps"
printf 'ECO arbiter extra delay        %8s ps\n' "$extra_ps"
