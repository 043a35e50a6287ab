#!/bin/bash
# Whole sign-off of the speed grade demod8_150: the layout rebuilt from the
# checkout, the sign-off command with every check, and the project's own
# scripts on the final layout. Arguments go to the sign-off command (for
# example --record).
set -u
cd "$(dirname "$0")/.."
config=signoff/demod8_150.toml
design=design8_150.json
build=build/demod8_150
final=$build/final
report=build/signoff/demod8_150/report.json
mkdir -p build/own
passed=0
failed=0

# The constraints read one period per clock, from the level's design file
period() {
  python3 -c 'import json, sys
print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]])' $design $1
}
export CLK_CORE_PERIOD_NS=$(period clk_core) CLK_FE_PERIOD_NS=$(period clk_fe)
export PCLK_PERIOD_NS=$(period pclk) SCAN_CLK_PERIOD_NS=$(period scan_clk)
for value in "$CLK_CORE_PERIOD_NS" "$CLK_FE_PERIOD_NS" "$PCLK_PERIOD_NS" "$SCAN_CLK_PERIOD_NS"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "signoff: $design gives no single period for every clock"; exit 1; }
done

own() {
  local name=$1
  shift
  if "$@" > "build/own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name: $(tail -1 build/own/$name.log)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $(tail -1 build/own/$name.log)"
  fi
}

make --no-print-directory DESIGN=$design BUILD=$build final equiv || exit 1

signoff run $config "$@"
signoff_status=$?

own four_state scripts/four_state.sh --design $design
own scan_shift scripts/scan_shift.sh $final/demod.v --design $design
own capture_sim scripts/capture_sim.sh $final/demod.v --design $design
own gated_capture scripts/gate_capture.sh $final/demod.v --design $design
own gates python3 scripts/check_gates.py $final/demod.v
own floorplan_final python3 scripts/check_floorplan.py $final/demod.def --stage final --chains
own clock_tree scripts/clock_tree_report.sh --def $final/demod.def --spef $final/demod.spef
own idle_power scripts/idle_power.sh --def $final/demod.def --netlist $final/demod.v --spef $final/demod.spef \
  --design $design
own equiv_d2 make --no-print-directory -s equiv_d2
own release_equiv make --no-print-directory -s release_equiv
own release_d2 make --no-print-directory -s release RELEASE=d2

echo "own scripts: $passed passed, $failed failed"
[ $signoff_status -eq 0 ] && [ $failed -eq 0 ]
