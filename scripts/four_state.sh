#!/bin/bash
# Four-state simulation of demod from power-up: every control output must be
# known after the resets. With an argument, runs that case's plusarg instead.
# DESIGN names the design's JSON (default design.json), whose files are read.
set -u
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines") or []))' "${DESIGN:-design.json}"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  echo "tests/four_state_tb.sv"
} > $out/files.f
source tools/simulator.sh
$SIMULATE -f $out/files.f --top four_state_tb "$@" > $out/sim.log 2>&1
status=$?
tail -5 $out/sim.log
[ $status -eq 0 ] && grep -q "^FOUR-STATE PASS" $out/sim.log
