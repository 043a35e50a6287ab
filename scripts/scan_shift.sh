#!/bin/bash
# Scan shift through all eight chains of a netlist (default: the placed one).
# Usage: scan_shift.sh [NETLIST] [--design FILE] [--bad cut|swap|length]
# Every clock runs at its period in FILE (default design8.json, design.json for a demod netlist).
set -u
cd "$(dirname "$0")/.."
start=$(date +%s)
netlist=build/demod8/place/demod.v
design=""
bad=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) [ $# -ge 2 ] || { echo "SCAN SHIFT FAIL: --bad needs a value"; exit 1; }
           bad=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || { echo "SCAN SHIFT FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done
out=build/dft/scan_shift${bad:+_$bad}
mkdir -p $out
[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }

# Clock periods of the level
top=demod
grep -qw "^module demod8" "$netlist" && top=demod8
[ -n "$design" ] || { design=design8.json; [ $top = demod ] && design=design.json; }
periods=$(python3 scripts/clock_periods.py "$design" --top $top --plusargs 2>&1) \
  || { echo "$periods"; echo "SCAN SHIFT FAIL: no clock periods from $design"; exit 1; }

# Expected lengths from the netlist as given; a broken copy is run against them
python3 scripts/scan_trace.py "$netlist" --lengths $out/lengths.f > $out/trace.log
status=$?
[ $status -eq 0 ] || { cat $out/trace.log; echo "SCAN SHIFT FAIL: chains of $netlist not traced in order"; exit 1; }
case $bad in
  "") ;;
  cut|swap) python3 scripts/scan_trace.py "$netlist" --break $bad --out $out/demod.v || exit 1
            netlist=$out/demod.v ;;
  length) awk -F= '/^\+length/ && !done { print $1 "=" $2 + 1; done = 1; next } { print }' $out/lengths.f > $out/lengths.bad
          mv $out/lengths.bad $out/lengths.f ;;
  *) echo "SCAN SHIFT FAIL: no bad input $bad"; exit 1 ;;
esac
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  [ $top = demod8 ] && echo "+define+DEMOD8"
  echo "$netlist"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  echo "tests/clock_period.sv"
  echo "tests/scan_shift_tb.sv"
  echo "$periods"
  cat $out/lengths.f
} > $out/files.f
source tools/simulator.sh
$SIMULATE -f $out/files.f --top scan_shift_tb --threads 3 > $out/sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $out/sim.log; then
  lengths=$(grep "^chain" $out/sim.log | sed 's/chain [0-9]: //; s/ flops//' | paste -sd' ')
  echo "SCAN SHIFT PASS: chains 0-7 of $lengths flops, each scan_out its scan_in delayed by that;" \
       "$(sed -n "s/^periods: /clocks at /p" $out/sim.log); $netlist at the periods of $design in ${seconds} s"
  exit 0
fi
grep -i "^chain\|^periods\|error\|fail" $out/sim.log | grep -v " flops$" | head -10
echo "SCAN SHIFT FAIL${bad:+ ($bad)}: $netlist at the periods of $design in ${seconds} s"
exit 1
