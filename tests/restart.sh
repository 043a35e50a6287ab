#!/bin/bash
# Restart and reset benches of one level: tests/restart_tb.sv, run by run, and tests/reset_edge_tb.sv.
# Usage: tests/restart.sh [--design FILE] [--verilator] [--bad reference|edge|status] [RUN ...]
#   FILE (default design.json) gives the sources, defines and clock periods. --verilator builds the restart bench
#   as the sign-off builds benches and leaves out the reset edge bench, which reaches inside the engine.
#   --bad reference corrupts every reference visit, --bad edge makes the reset edge bench time the FIFO inputs
#   against falling clock edges, --bad status makes core_reset read STATUS before each reset instead of during it;
#   each must make every run fail. Output in build/restart/<design file's name>.
set -u
cd "$(dirname "$0")/.."
design=design.json
verilate=0
bad=""
while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || { echo "RESTART FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    --verilator) verilate=1; shift ;;
    --bad) [ $# -ge 2 ] || { echo "RESTART FAIL: --bad needs a value"; exit 1; }
           bad=$2; shift 2 ;;
    -*) echo "RESTART FAIL: unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
case $bad in
  ""|reference|edge|status) ;;
  *) echo "RESTART FAIL: no bad input $bad"; exit 1 ;;
esac

runs=(fresh_restart restart_chosen restart_presetn stall_fe_reset stall_restart stall_enable_other quick_restart
  core_reset disable_chosen)
for run in "$@"; do
  [[ " ${runs[*]} reset_edge " =~ " $run " ]] || { echo "RESTART FAIL: no run $run"; exit 1; }
done

if [ $verilate -eq 1 ] && [[ " $* " =~ " reset_edge " ]]; then
  echo "RESTART FAIL: reset_edge reaches inside the engine and runs in the simulator alone"; exit 1
fi

# the edge checker's bad input exists in the reset edge bench alone
if [ "$bad" = edge ]; then
  [ $verilate -eq 0 ] || { echo "RESTART FAIL: --bad edge needs the simulator"; exit 1; }
  [ $# -eq 0 ] || [ "$*" = reset_edge ] || { echo "RESTART FAIL: --bad edge runs reset_edge alone"; exit 1; }
  set -- reset_edge
fi
if [ "$bad" = status ]; then
  [ $# -eq 0 ] || [ "$*" = core_reset ] || { echo "RESTART FAIL: --bad status runs core_reset alone"; exit 1; }
  set -- core_reset
fi

name=$(basename "$design" .json)
out=build/restart/$name${bad:+_bad_$bad}
[ $verilate -eq 1 ] && out=${out}_verilator
mkdir -p $out

# sources, defines and periods from the design file
periods=$(python3 scripts/clock_periods.py "$design" --plusargs 2>&1) \
  || { echo "$periods"; echo "RESTART FAIL: no clock periods from $design"; exit 1; }
core_period=$(python3 scripts/clock_periods.py "$design" --value clk_core) \
  || { echo "RESTART FAIL: no clk_core period in $design"; exit 1; }
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || { echo "RESTART FAIL: no file list in $design"; exit 1; }
defines=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design") \
  || { echo "RESTART FAIL: no defines in $design"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $sources $models tests/clock_period.sv tests/restart_tb.sv tests/reset_edge_tb.sv; do
  [ -f "$file" ] || { echo "RESTART FAIL: missing $file"; exit 1; }
done

plusargs=($periods "+period_ns=$core_period")
[ -n "$bad" ] && plusargs+=("+bad=$bad")

# one line a run: the verdict and the wall time
status=0
report() {
  local run=$1 log=$2 code=$3 seconds=$4 result
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-20s %-60s %6.1f s\n' "$run" "${result:-BENCH FAIL: no verdict, exit $code}" "$seconds"
  { [ "$code" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; } || status=1
}

elapsed() {
  python3 -c 'import sys; print(float(sys.argv[2]) - float(sys.argv[1]))' "$1" "$(date +%s.%N)"
}

selected() {
  [ ${#only[@]} -eq 0 ] || [[ " ${only[*]} " =~ " $1 " ]]
}
only=("$@")

echo "$design: clk_core at $core_period ns${bad:+, bad input $bad}"
if [ $verilate -eq 1 ]; then
  # the SRAM wrappers take their behavioural core with FUNCTIONAL defined
  define_options=$(for define in $defines; do echo "-D$define"; done)
  verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    $define_options --top-module restart_tb -Mdir $out/obj -o restart_tb tests/restart_tb.sv tests/clock_period.sv \
    $sources $models > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "RESTART FAIL: build"; exit 1; }
  for run in "${runs[@]}"; do
    selected $run || continue
    start=$(date +%s.%N)
    $out/obj/restart_tb +test=$run "${plusargs[@]}" > $out/$run.log 2>&1
    report $run $out/$run.log $? "$(elapsed $start)"
  done
  exit $status
fi

source tools/simulator.sh
{
  echo "+define+FUNCTIONAL"
  for define in $defines; do echo "+define+$define"; done
  echo "$sources"
  echo "$models"
  echo tests/clock_period.sv
} > $out/common.f
{ cat $out/common.f; echo tests/restart_tb.sv; } > $out/restart.f
{ cat $out/common.f; echo tests/reset_edge_tb.sv; } > $out/reset_edge.f

for run in "${runs[@]}"; do
  selected $run || continue
  start=$(date +%s.%N)
  $SIMULATE -f $out/restart.f --top restart_tb +test=$run "${plusargs[@]}" > $out/$run.log 2>&1
  report $run $out/$run.log $? "$(elapsed $start)"
done
if selected reset_edge; then
  start=$(date +%s.%N)
  $SIMULATE -f $out/reset_edge.f --top reset_edge_tb "${plusargs[@]}" > $out/reset_edge.log 2>&1
  report reset_edge $out/reset_edge.log $? "$(elapsed $start)"
fi
exit $status
