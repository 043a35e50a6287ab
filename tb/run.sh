#!/bin/bash
# Builds the testbench with the RTL and the kit's SRAM and cell models, then runs every run.
# Usage: tb/run.sh [run name ...]   (from the project root; output in build/tb, or in TB_OUT if set)
set -e
cd "$(dirname "$0")/.."
out=${TB_OUT:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

# the SRAM wrappers take their behavioural core with FUNCTIONAL defined
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module demod_tb -Mdir $out/obj -o demod_tb tb/demod_tb.sv rtl/*.sv \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

runs=("test=workload" "test=four" "test=idle" "test=core_reset" "test=fe_reset" "test=apb_reset"
      "test=reset_sweep seed=1" "test=gain" "test=stall seed=2" "test=errors" "test=starve" "test=starve_disable")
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
  $out/obj/demod_tb "${args[@]}" +period_ns=7.272 > $out/$name.log 2>&1 || true
  result=$(grep -E '^BENCH (PASS|FAIL)' $out/$name.log | tail -1)
  printf '%-26s %s\n' "$name" "${result:-no verdict}"
  # the simulator prints its own summary after the verdict
  { grep -q '^BENCH PASS' $out/$name.log && ! grep -q '^BENCH FAIL' $out/$name.log; } || status=1
done
exit $status
