#!/bin/bash
# Whole sign-off of demod8: the layout rebuilt from the checkout, the sign-off
# command with every check, and the project's own scripts on the final layout.
# Arguments go to the sign-off command (for example --record).
set -u
cd "$(dirname "$0")/.."
config=signoff/demod8.toml
design=design8.json
final=build/demod8/final
report=build/signoff/demod8/report.json
mkdir -p build/own
passed=0
failed=0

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

make --no-print-directory final equiv handoff || exit 1

signoff run $config "$@"
signoff_status=$?

own layout_d2 make --no-print-directory -s layout_d2
own four_state env DESIGN=$design scripts/four_state.sh
own scan_shift scripts/scan_shift.sh $final/demod.v
own capture_sim scripts/capture_sim.sh $final/demod.v
own gated_capture scripts/gate_capture.sh $final/demod.v
own gates python3 scripts/check_gates.py $final/demod.v
own floorplan_final python3 scripts/check_floorplan.py $final/demod.def --stage final --chains
own clock_tree scripts/clock_tree_report.sh --def $final/demod.def --spef $final/demod.spef
own idle_power scripts/idle_power.sh --def $final/demod.def --netlist $final/demod.v --spef $final/demod.spef
own release_equiv make --no-print-directory -s release_equiv
own handoff_timing make --no-print-directory -s handoff_timing SIGNOFF_REPORT=$report

echo "own scripts: $passed passed, $failed failed"
[ $signoff_status -eq 0 ] && [ $failed -eq 0 ]
