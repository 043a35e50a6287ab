#!/bin/bash
# Whole sign-off of every level that the flow lays out: the speed grade
# demod8_150 and the six-channel engine demod. Each layout is rebuilt from the
# checkout, its final netlist proved equal to the RTL, signed off by the
# sign-off command with every check, and read by the project's own scripts at
# its level's periods. Arguments go to the sign-off command (for example
# --record).
set -u
cd "$(dirname "$0")/.."
mkdir -p build/own
passed=0
failed=0
status=0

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

design_of() {
  case $1 in
    demod8_150) echo design8_150.json ;;
    demod) echo design.json ;;
  esac
}

# Release 1.2's final DEF is the start of the six-channel engine's frozen
# ports and pin order, so it is built first.
own release_1.2 make --no-print-directory -s release RELEASE=1.2

for level in demod8_150 demod; do
  design=$(design_of $level)
  final=build/$level/final
  echo "=== $level ($design)"
  periods=$(python3 scripts/clock_periods.py $design --env) || { echo "$periods"; status=1; continue; }
  export $periods
  make --no-print-directory LEVEL=$level final equiv || { status=1; continue; }
  (cd $final && sha256sum demod.def demod.gds demod.v) > build/own/layout_$level.sha256

  signoff run signoff/$level.toml "$@" || status=1

  own ${level}_restart tests/restart.sh --design $design
  own ${level}_four_state scripts/four_state.sh --design $design
  own ${level}_scan_shift scripts/scan_shift.sh $final/demod.v --design $design
  own ${level}_capture_sim scripts/capture_sim.sh $final/demod.v --design $design
  own ${level}_gated_capture scripts/gate_capture.sh $final/demod.v --design $design
  own ${level}_gates python3 scripts/check_gates.py $final/demod.v
  own ${level}_floorplan_final python3 scripts/check_floorplan.py $final/demod.def --stage final --chains
  own ${level}_clock_tree_cts make --no-print-directory -s LEVEL=$level cts_report
  own ${level}_clock_tree scripts/clock_tree_report.sh --def $final/demod.def --spef $final/demod.spef \
    --out build/own/clock_tree_$level
  own ${level}_idle_power scripts/idle_power.sh --def $final/demod.def --netlist $final/demod.v \
    --spef $final/demod.spef --design $design
done

echo "own scripts: $passed passed, $failed failed"
[ $status -eq 0 ] && [ $failed -eq 0 ]
