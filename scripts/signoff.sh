#!/bin/bash
# Whole sign-off of the demod block: the layout rebuilt from the checkout, the
# sign-off command with every check, and the project's own scripts on the final
# layout. Extra arguments go to the sign-off command (for example --record).
set -u
cd "$(dirname "$0")/.."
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

make final equiv handoff || exit 1

signoff run signoff/demod.toml "$@"
signoff_status=$?

own four_state scripts/four_state.sh
own scan_shift scripts/scan_shift.sh build/demod/final/demod.v
own capture_sim scripts/capture_sim.sh build/demod/final/demod.v
own floorplan_final python3 scripts/check_floorplan.py build/demod/final/demod.def --stage final --chains
own clock_tree scripts/clock_tree_report.sh
own idle_power scripts/idle_power.sh
own handoff_timing make handoff_timing SIGNOFF_REPORT=build/signoff/demod/report.json

echo "own scripts: $passed passed, $failed failed"
[ $signoff_status -eq 0 ] && [ $failed -eq 0 ]
