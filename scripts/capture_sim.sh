#!/bin/bash
# Clock pulses per domain in shift and capture, on a netlist (default: the placed one) or rtl.
# Usage: capture_sim.sh [NETLIST|rtl] [--design FILE] [--out DIR]
#          [--bad pulses|occ|core_pulses_1|core_pulses_3|fe_pulses_1|fe_pulses_3]
# Every clock runs at its period in the design file: --design, else $DESIGN, else
# design8.json (design.json for a demod netlist). Bad inputs: core_pulses_N and
# fe_pulses_N count that OCC to N pulses, occ counts clk_core's OCC to 3 (both
# OCCs in rtl), and pulses makes the bench expect 3.
set -u
cd "$(dirname "$0")/.."
start=$(date +%s)
netlist=build/demod8/place/demod.v
design=${DESIGN:-}
top=""
bad=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) [ $# -ge 2 ] || { echo "CAPTURE FAIL: --bad needs a value"; exit 1; }
           bad=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || { echo "CAPTURE FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || { echo "CAPTURE FAIL: --out needs a folder"; exit 1; }
           out=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done
case $bad in
  ""|occ|pulses|core_pulses_[13]|fe_pulses_[13]) ;;
  *) echo "CAPTURE FAIL: no bad input $bad"; exit 1 ;;
esac
if [ -z "$out" ]; then
  out=build/dft/capture${bad:+_$bad}
  [ "$netlist" = rtl ] && out=${out/capture/capture_rtl}
fi
mkdir -p $out || { echo "CAPTURE FAIL: no folder $out"; exit 1; }
plusargs=""
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ "$netlist" = rtl ]; then
  design=${design:-design8.json}
  sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  defines=$(python3 -c 'import json, sys; print("\n".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines") or []))' "$design")
  if [ "$bad" = occ ]; then
    # occ: a copy whose count compare is "not 3"
    sed "s/pulse_count != 2'd2/pulse_count != 2'd3/" rtl/occ.sv > $out/occ.sv
    cmp -s rtl/occ.sv $out/occ.sv && { echo "CAPTURE FAIL: count compare not found in rtl/occ.sv"; exit 1; }
    sources=$(echo "$sources" | sed "s#^rtl/occ.sv#$out/occ.sv#")
  fi
  if [[ $bad == *_pulses_* ]]; then
    # NAME_pulses_N: that instance alone takes a copy of the OCC that counts to N
    count=${bad##*_}
    domain=${bad%%_*}
    sed "s/^module occ (/module occ_bad (/; s/pulse_count != 2'd2/pulse_count != 2'd$count/" rtl/occ.sv > $out/occ_bad.sv
    sed "s/^  occ u_occ_$domain (/  occ_bad u_occ_$domain (/" rtl/demod.sv > $out/demod.sv
    grep -q "pulse_count != 2'd$count" $out/occ_bad.sv && grep -q "^  occ_bad u_occ_$domain (" $out/demod.sv \
      || { echo "CAPTURE FAIL: no bad copy of u_occ_$domain"; exit 1; }
    sources=$(echo "$sources" | sed "s#^rtl/demod.sv#$out/demod.sv#"; echo "$out/occ_bad.sv")
  fi
  cat > $out/probes.svh <<'PROBES'
`define PROBE_CORE_OCC dut.u_occ_core.clk_out
`define PROBE_CORE_GATE dut.u_core_gate.gclk
`define PROBE_CORE_LEAF dut.clk_core_gated
`define PROBE_FE_OCC dut.u_occ_fe.clk_out
`define PROBE_FE_GATE dut.u_fe_gate.gclk
`define PROBE_FE_LEAF dut.clk_fe_gated
`define PROBE_PCLK_OCC dut.u_pclk_mux.clk_out
`define PROBE_PCLK_GATE dut.u_apb_regs.u_regs_gate.gclk
`define PROBE_PCLK_LEAF dut.u_apb_regs.clk_regs
PROBES
else
  [ -f "$netlist" ] || { echo "CAPTURE FAIL: no netlist $netlist"; exit 1; }
  python3 scripts/scan_trace.py "$netlist" --probes $out/probes.svh > $out/trace.log \
    || { cat $out/trace.log; echo "CAPTURE FAIL: no clock probes in $netlist"; exit 1; }
  top=demod
  grep -qw "^module demod8" "$netlist" && top=demod8
  [ -n "$design" ] || { design=design8.json; [ $top = demod ] && design=design.json; }
  if [ "$bad" = occ ] || [[ $bad == *_pulses_* ]]; then
    python3 scripts/scan_trace.py "$netlist" --break $bad --out $out/demod.v >> $out/trace.log \
      || { cat $out/trace.log; echo "CAPTURE FAIL: no broken copy"; exit 1; }
    netlist=$out/demod.v
  fi
  sources=$netlist
  defines=$([ $top = demod8 ] && echo "+define+DEMOD8")
fi
[ "$bad" = pulses ] && plusargs="+pulses=3"

# Clock periods of the level
periods=$(python3 scripts/clock_periods.py "$design" ${top:+--top $top} --plusargs 2>&1) \
  || { echo "$periods"; echo "CAPTURE FAIL: no clock periods from $design"; exit 1; }
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "+incdir+$out"
  [ -n "$defines" ] && echo "$defines"
  echo "$sources"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  echo "tests/clock_period.sv"
  echo "tests/capture_tb.sv"
  echo "$periods"
  [ -n "$plusargs" ] && echo "$plusargs"
} > $out/files.f
source tools/simulator.sh
$SIMULATE -f $out/files.f --top capture_tb --threads 3 > $out/sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q "^CAPTURE PASS" $out/sim.log; then
  shift=$(grep -o "^shift [0-9]: [0-9]*" $out/sim.log | sed 's/.*: //' | paste -sd/)
  core=$(grep -m1 "^capture clk_core: clk_core OCC" $out/sim.log | sed 's/.*OCC //; s/ ns//')
  fe=$(grep -m1 "^capture clk_fe: clk_fe OCC" $out/sim.log | sed 's/.*OCC //; s/ ns//')
  echo "CAPTURE PASS: shift $shift pulses, all at scan_clk on 9 probes; clk_core $core ns, clk_fe $fe ns, none in other domains;" \
       "$(sed -n "s/^periods: /clocks at /p" $out/sim.log); $netlist at the periods of $design in ${seconds} s"
  exit 0
fi
grep -v "^shift\|^capture.* 2 pulses, spacing" $out/sim.log | grep -v warning | head -12
echo "CAPTURE FAIL${bad:+ ($bad)}: $netlist at the periods of $design in ${seconds} s"
exit 1
