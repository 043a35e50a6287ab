#!/bin/bash
# Four-state simulation of demod from power-up: every control output must be
# known after the resets. Other arguments (a case's plusarg) go to the bench.
# Usage: four_state.sh [--design FILE] [PLUSARG...]
# FILE (default $DESIGN, else design.json) gives the files, defines and clock periods.
set -u
cd "$(dirname "$0")/.."
design=${DESIGN:-design.json}
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || { echo "FOUR-STATE FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    *) plusargs+=("$1"); shift ;;
  esac
done
out=build/four_state
mkdir -p $out
periods=$(python3 scripts/clock_periods.py "$design" --plusargs 2>&1) \
  || { echo "$periods"; echo "FOUR-STATE FAIL: no clock periods from $design"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines") or []))' "$design"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  echo "tests/clock_period.sv"
  echo "tests/four_state_tb.sv"
  echo "$periods"
} > $out/files.f
source tools/simulator.sh
$SIMULATE -f $out/files.f --top four_state_tb "${plusargs[@]}" > $out/sim.log 2>&1
status=$?
tail -5 $out/sim.log
if [ $status -eq 0 ] && grep -q "^FOUR-STATE PASS" $out/sim.log; then
  echo "FOUR-STATE PASS: no control output unknown after the resets; $(sed -n "s/^periods: /clocks at /p" $out/sim.log) from $design"
  exit 0
fi
echo "FOUR-STATE FAIL: $design${plusargs[*]:+ with ${plusargs[*]}}"
exit 1
