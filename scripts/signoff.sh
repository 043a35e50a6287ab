#!/bin/bash
# Whole sign-off of the demod block: the layout rebuilt from the checkout, the
# sign-off command with every check, and the project's own scripts on the final
# layout. RELEASE (1.2 by default, 1.0 or 1.1) picks the layout and its
# configuration. Extra arguments go to the sign-off command (for example
# --record).
set -u
cd "$(dirname "$0")/.."
release=${RELEASE:-1.2}
case $release in
  1.0) config=signoff/demod.toml; name=demod; build=build/demod; design=design.json ;;
  1.1) config=signoff/demod_eco.toml; name=demod-eco; build=build/demod-1.1; design=build/demod-1.1/src/design.json ;;
  1.2) config=signoff/demod_power.toml; name=demod-power; build=build/demod-1.2; design=build/demod-1.2/src/design.json ;;
  *) echo "signoff: RELEASE is 1.0, 1.1 or 1.2"; exit 1 ;;
esac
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

# 1.2's frozen table compares with the 1.1 final layout.
if [ $release = 1.2 ]; then
  make --no-print-directory RELEASE=1.1 final || exit 1
fi
make --no-print-directory RELEASE=$release final equiv handoff || exit 1

signoff run $config "$@"
signoff_status=$?

final=$build/final
own four_state env DESIGN=$design scripts/four_state.sh
own scan_shift scripts/scan_shift.sh $final/demod.v
own capture_sim scripts/capture_sim.sh $final/demod.v
own floorplan_final python3 scripts/check_floorplan.py $final/demod.def --stage final --chains
own clock_tree scripts/clock_tree_report.sh --def $final/demod.def --spef $final/demod.spef
own idle_power scripts/idle_power.sh --def $final/demod.def --netlist $final/demod.v --spef $final/demod.spef
if [ $release = 1.2 ]; then
  own release_equiv make --no-print-directory -s RELEASE=1.2 release_equiv
  own gates python3 scripts/check_gates.py $final/demod.v
  own gated_capture scripts/gate_capture.sh $final/demod.v
fi
own handoff_timing make --no-print-directory -s RELEASE=$release handoff_timing SIGNOFF_REPORT=build/signoff/$name/report.json

echo "own scripts: $passed passed, $failed failed"
[ $signoff_status -eq 0 ] && [ $failed -eq 0 ]
