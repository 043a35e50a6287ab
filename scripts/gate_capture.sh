#!/bin/bash
# Capture behind the clock gates of release 1.2, on a netlist (default: the final one).
# Usage: gate_capture.sh [NETLIST] [--design FILE] [--bad test_mode] [--out DIR]
# Every clock runs at its period in FILE (default design8.json, design.json for a demod netlist).
set -u
cd "$(dirname "$0")/.."
start=$(date +%s)
limit=120
netlist=build/demod8/final/demod.v
design=""
bad=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) [ $# -ge 2 ] || { echo "GATED CAPTURE FAIL: --bad needs a value"; exit 1; }
           bad=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || { echo "GATED CAPTURE FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || { echo "GATED CAPTURE FAIL: --out needs a folder"; exit 1; }
           out=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done

fail() {
  echo "GATED CAPTURE FAIL${bad:+ ($bad)}: $1"
  exit 1
}

case $bad in
  ""|test_mode) ;;
  *) fail "no bad input $bad" ;;
esac
out=${out:-build/dft/gated_capture${bad:+_$bad}}
mkdir -p "$out" || fail "no folder $out"
[ -f "$netlist" ] || fail "no netlist $netlist"
top=demod
grep -qw "^module demod8" "$netlist" && top=demod8
[ -n "$design" ] || { design=design8.json; [ $top = demod ] && design=design.json; }
periods=$(python3 scripts/clock_periods.py "$design" --top $top --plusargs 2>&1) \
  || { echo "$periods"; fail "no clock periods from $design"; }
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in tests/clock_period.sv tests/gates/gated_capture_tb.sv tools/simulator.sh $models; do
  [ -f "$file" ] || fail "no file $file"
done
source tools/simulator.sh
command -v "${SIMULATE%% *}" > /dev/null || fail "the simulator is not installed"
command -v timeout > /dev/null || fail "no timeout command"

# Gates, probes and loaded states come from the netlist as given; a bad copy is run against them
python3 scripts/check_gates.py "$netlist" --capture "$out" > "$out/state.log" 2>&1
status=$?
cat "$out/state.log"
[ $status -eq 0 ] || fail "no capture state for $netlist"
for file in gates.svh chosen.txt load_core_0.mem load_core_1.mem load_fe_0.mem load_fe_1.mem; do
  [ -s "$out/$file" ] || fail "no $file from the state search"
done
if [ "$bad" = test_mode ]; then
  # test_mode: the chosen gates with their SCE on test_mode, open in capture
  python3 scripts/check_gates.py "$netlist" --rewire $(cat "$out/chosen.txt") --out "$out/demod.v" \
    || fail "no rewired copy"
  netlist=$out/demod.v
fi

{
  echo "+define+FUNCTIONAL"
  echo "-nospecify"
  echo "+incdir+$out"
  [ $top = demod8 ] && echo "+define+DEMOD8"
  echo "$netlist"
  for file in $models; do echo "$file"; done
  echo "tests/clock_period.sv"
  echo "tests/gates/gated_capture_tb.sv"
  echo "$periods"
} > "$out/files.f"
timeout $limit $SIMULATE -f "$out/files.f" --top gated_capture_tb --threads 3 > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s; $netlist"
grep "^clk_core\|^clk_fe\|^periods\|time-out" "$out/sim.log"
if [ $status -eq 0 ] && grep -q "^GATED CAPTURE PASS" "$out/sim.log"; then
  echo "GATED CAPTURE PASS: $(paste -sd' ' "$out/chosen.txt" | sed 's/\.u_cell//g') each no pulse with" \
       "the enable low and two with it high; $(sed -n "s/^periods: /clocks at /p" "$out/sim.log"); $netlist at the periods of" \
       "$design in ${seconds} s"
  exit 0
fi
grep -i "error\|fatal" "$out/sim.log" | grep -v "^clk_" | head -8
fail "$netlist at the periods of $design in ${seconds} s"
