#!/bin/bash
# Idle standard-cell power against full-load standard-cell power, at most 15%.
# Activity: tests/power_tb.sv on the routed netlist in the simulator (four
# states, no timing), idle (every channel disabled, all clocks running, no
# samples, sym_ready high, APB idle after configuration) and full load (every
# channel of the workload case fed at the nominal rate), each dumped over
# the same window. Power: report_power in openroad at the typical corner
# (1.20 V 25 C) on the layout with its parasitics; SRAM macros excluded.
#
# Usage: idle_power.sh [--def DEF] [--netlist V] [--spef SPEF] [--design FILE] [--out DIR]
#          [--limit PERCENT] [--idle-channels HEX] [--start NS] [--window NS]
# The netlist must be the DEF's (same names). Defaults build/demod8/final/demod.*
# and build/own/power. The clocks of the bench and the constraints run at the
# periods of FILE (default design8.json, design.json for a demod netlist).
set -u
cd "$(dirname "$0")/.."
start=$(date +%s)
def=build/demod8/final/demod.def
netlist=build/demod8/final/demod.v
spef=build/demod8/final/demod.spef
design=""
out=build/own/power
limit=15
idle_channels=00
window_start=16000
window=12000
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --idle-channels) idle_channels=$2; shift 2 ;;
    --start) window_start=$2; shift 2 ;;
    --window) window=$2; shift 2 ;;
    *) echo "IDLE POWER FAIL: unknown option $1"; exit 1 ;;
  esac
done
for input in "$def" "$netlist" "$spef"; do
  [ -f "$input" ] || { echo "IDLE POWER FAIL: no input $input"; exit 1; }
done
mkdir -p $out/idle $out/load || { echo "IDLE POWER FAIL: no folder $out"; exit 1; }

# Full load is every channel of the engine
top=demod
full_load=3f
top_define=""
if grep -qw "^module demod8" "$netlist"; then
  top=demod8
  full_load=ff
  top_define="+define+DEMOD8"
fi

# Clock periods of the level, for the bench and for the constraints
[ -n "$design" ] || { design=design8.json; [ $top = demod ] && design=design.json; }
plusargs=$(python3 scripts/clock_periods.py "$design" --top $top --plusargs 2>&1) \
  || { echo "$plusargs"; echo "IDLE POWER FAIL: no clock periods from $design"; exit 1; }
variables=$(python3 scripts/clock_periods.py "$design" --top $top --env 2>&1) \
  || { echo "$variables"; echo "IDLE POWER FAIL: no clock periods from $design"; exit 1; }

# Simulations, side by side
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
source tools/simulator.sh
simulate() {
  local run=$1 channels=$2
  rm -f $out/$run/activity.vcd
  {
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    [ -n "$top_define" ] && echo "$top_define"
    echo "$netlist"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    echo "tests/clock_period.sv"
    echo "tests/power_tb.sv"
    echo "+channels=$channels"
    echo "+start_ns=$window_start"
    echo "+window_ns=$window"
    echo "+vcd=$out/$run/activity.vcd"
    echo "$plusargs"
  } > $out/$run/files.f
  $SIMULATE -f $out/$run/files.f --top power_tb --threads 1 > $out/$run/sim.log 2>&1
}
simulate idle $idle_channels & idle_job=$!
simulate load $full_load & load_job=$!
wait $idle_job; idle_status=$?
wait $load_job; load_status=$?
for run in idle load; do
  status=idle_status; [ $run = load ] && status=load_status
  if [ ${!status} -ne 0 ] || ! grep -q '^POWER BENCH DONE' $out/$run/sim.log || [ ! -s $out/$run/activity.vcd ]; then
    grep -v warning $out/$run/sim.log | tail -8
    echo "IDLE POWER FAIL: $run simulation on $netlist did not finish, see $out/$run/sim.log"
    exit 1
  fi
  echo "$run: $(grep '^POWER BENCH DONE' $out/$run/sim.log | sed 's/^POWER BENCH DONE: //'); $(sed -n 's/^periods: /clocks at /p' $out/$run/sim.log)"
done
simulated=$(( $(date +%s) - start ))

# Power, side by side
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
export PLATFORM_DIR=$platform FLOW_DIR=$PWD/flow
export TECH_LEF=$platform/lef/sg13g2_tech.lef CELL_LEF=$platform/lef/sg13g2_stdcell.lef
export LIB_TYP=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LEFS=$(for name in $srams; do printf '%s ' $kit/lef/$name.lef; done)
export MACRO_LIBS_TYP=$(for name in $srams; do printf '%s ' $kit/lib/${name}_typ_1p20V_25C.lib; done)
measure() {
  local run=$1 threads=$2
  env $variables DEF=$def SPEF=$spef SDC=constraints/func.sdc VCD=$out/$run/activity.vcd SCOPE=power_tb/dut \
    THREADS=$threads openroad -threads $threads -no_splash -exit scripts/idle_power.tcl > $out/$run/power.log 2>&1
}
measure idle 1 & idle_job=$!
measure load 2 & load_job=$!
wait $idle_job
wait $load_job
seconds=$(( $(date +%s) - start ))

python3 - "$out" "$limit" "$idle_channels" "$def" "$netlist" "$design" "$simulated" "$seconds" <<'SUMMARY'
import re
import sys
out, limit, idle_channels, layout, netlist, design, simulated, seconds = sys.argv[1:]
limit = float(limit)
figures = {}
problems = []
for run in ("idle", "load"):
    text = open(f"{out}/{run}/power.log", errors="replace").read()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if found:
            groups[name] = float(found[4])
    # report_activity_annotation: a count per source of activity, then the unannotated pins
    table = text[text.find("Annotated"):text.find("Group")]
    counts = {source: int(value) for source, value in re.findall(r"^(\w+)\s+(\d+)\s*$", table, re.M)}
    unannotated = counts.pop("unannotated", 0)
    counts = {"Annotated": sum(counts.values()), "Unannotated": unannotated}
    if "Total" not in groups:
        problems.append(f"{run}: no report_power in {out}/{run}/power.log")
        continue
    total = counts.get("Annotated", 0) + counts.get("Unannotated", 0)
    fraction = counts.get("Annotated", 0) / total if total else 0.0
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    figures[run] = (cells, groups.get("Macro", 0.0), fraction)
    print(f"{run}: standard cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
          f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
          f"SRAMs {groups.get('Macro', 0.0) * 1e3:.3f} mW not counted; activity annotated on {100 * fraction:.1f}% of pins")
    if fraction < 0.5:
        problems.append(f"{run} activity on {100 * fraction:.1f}% of pins only")
if problems or len(figures) < 2:
    print(f"IDLE POWER FAIL: {'; '.join(problems)}; {layout} in {seconds} s")
    sys.exit(1)
idle, load = figures["idle"][0], figures["load"][0]
ratio = 100 * idle / load
state = "PASS" if ratio <= limit else "FAIL"
print(f"IDLE POWER {state}: idle {idle * 1e3:.3f} mW, full load {load * 1e3:.3f} mW, ratio {ratio:.1f}% (limit {limit:g}%), "
      f"standard cells at typ 1.20 V 25 C; idle channels {idle_channels}; activity on {100 * figures['idle'][2]:.0f}%/"
      f"{100 * figures['load'][2]:.0f}% of pins; {netlist} on {layout} at the periods of {design}; "
      f"simulations {simulated} s, all {seconds} s")
sys.exit(0 if state == "PASS" else 1)
SUMMARY
