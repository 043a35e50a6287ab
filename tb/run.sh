#!/bin/bash
# Builds the testbench with the RTL and the kit's SRAM and cell models, then runs every run.
# Usage: tb/run.sh [--demod8] [--period NS] [--bad fe_pulses_1|fe_pulses_3|tag_last] [run name ...]
#   from the project root; output in build/tb (build/tb8 with --demod8), or in TB_OUT if set;
#   clk_core at NS, by default the period of design.json (design8.json with --demod8)
set -e
cd "$(dirname "$0")/.."
defines=""
out_default=build/tb
design=design.json
period=""
bad=""
while [ $# -gt 0 ]; do
  case $1 in
    --demod8) defines="-DDEMOD8"; out_default=build/tb8; design=design8.json; shift ;;
    --period) [ $# -ge 2 ] || { echo "BENCH FAIL: --period needs a value"; exit 1; }
              period=$2; shift 2 ;;
    --bad) [ $# -ge 2 ] || { echo "BENCH FAIL: --bad needs a value"; exit 1; }
           bad=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ -z "$period" ]; then
  period=$(python3 -c 'import json, sys
clocks = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"]
print(clocks[0]["period_ns"])' $design) || { echo "BENCH FAIL: no clk_core period in $design"; exit 1; }
fi
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "BENCH FAIL: period $period is not a number of ns"; exit 1; }
out=${TB_OUT:-$out_default}${bad:+_$bad}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# Bad inputs: the clk_fe OCC alone gives one or three capture pulses, so the clk_core pattern still passes,
# or the input conditioner drops the samples of the last channel, as a range check in three bits does
sources=$(ls rtl/*.sv)
case $bad in
  "") ;;
  fe_pulses_1|fe_pulses_3)
    count=${bad#fe_pulses_}
    mkdir -p $out/rtl
    sed "s/^module occ (/module occ_bad (/; s/pulse_count != 2'd2/pulse_count != 2'd$count/" rtl/occ.sv > $out/rtl/occ_bad.sv
    sed "s/^  occ u_occ_fe (/  occ_bad u_occ_fe (/" rtl/demod.sv > $out/rtl/demod.sv
    grep -q "module occ_bad (" $out/rtl/occ_bad.sv && grep -q "pulse_count != 2'd$count" $out/rtl/occ_bad.sv \
      && grep -q "occ_bad u_occ_fe (" $out/rtl/demod.sv || { echo "BENCH FAIL: no bad copy of the clk_fe OCC"; exit 1; }
    sources="$(echo "$sources" | grep -v '^rtl/demod.sv$') $out/rtl/demod.sv $out/rtl/occ_bad.sv" ;;
  tag_last)
    mkdir -p $out/rtl
    sed "s/assign tag_ok = 4'(in_tag) < 4'(N_CH);/assign tag_ok = 4'(in_tag) < 4'(N_CH - 1);/" rtl/fe_cond.sv \
      > $out/rtl/fe_cond.sv
    grep -q "4'(N_CH - 1)" $out/rtl/fe_cond.sv || { echo "BENCH FAIL: no bad copy of the input conditioner"; exit 1; }
    sources="$(echo "$sources" | grep -v '^rtl/fe_cond.sv$') $out/rtl/fe_cond.sv" ;;
  *) echo "BENCH FAIL: no bad input $bad"; exit 1 ;;
esac

# the SRAM wrappers take their behavioural core with FUNCTIONAL defined
verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
  --top-module demod_tb -Mdir $out/obj -o demod_tb tb/demod_tb.sv $sources \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

runs=("test=workload" "test=four" "test=idle" "test=core_reset" "test=fe_reset" "test=apb_reset"
      "test=reset_sweep seed=1" "test=gain" "test=stall seed=2" "test=errors" "test=starve" "test=starve_disable")
echo "clk_core at $period ns"
status=0
for run in "${runs[@]}"; do
  name=${run// /,}
  if [ $# -gt 0 ] && [[ ! " $* " =~ " ${run%% *} " ]] && [[ ! " $* " =~ " ${name#test=} " ]]; then
    continue
  fi
  args=()
  for word in $run; do
    args+=("+$word")
  done
  $out/obj/demod_tb "${args[@]}" +period_ns=$period > $out/$name.log 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' $out/$name.log | tail -1)
  printf '%-26s %s\n' "$name" "${result:-no verdict}"
  # the simulator prints its own summary after the verdict
  { grep -q '^BENCH PASS' $out/$name.log && ! grep -q '^BENCH FAIL' $out/$name.log; } || status=1
done
exit $status
