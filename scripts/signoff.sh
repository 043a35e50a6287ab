#!/bin/bash
# Whole sign-off of every level that the flow lays out: the speed grade
# demod8_150 and the six-channel engine demod (release 1.3). Each layout is
# rebuilt from the checkout, signed off by the sign-off command with every
# check, and read by the project's own scripts at its level's periods. The
# speed grade's synthesized netlist and final layout must equal run q1's, and
# every release still builds to its checksum. Arguments go to the sign-off
# command (for example --record).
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

# Files of a build folder against the lines of a sha256sum list
same_sums() {
  local folder=$1 list=$2 name want got
  while read -r want name; do
    [[ $want =~ ^[0-9a-f]{64}$ ]] || continue
    got=$(sha256sum "$folder/$name" | cut -d' ' -f1) || return 1
    if [ "$got" != "$want" ]; then
      echo "$folder/$name sha256 $got is not $want ($list)"
      return 1
    fi
    echo "$folder/$name sha256 $got as $list"
  done < "$list"
}

speed_grade_sums() {
  same_sums build/demod8_150/synth runs/synth-q1.sha256 && same_sums build/demod8_150/final runs/layout-q1.sha256 &&
    echo "speed grade: synthesized netlist and final layout equal run q1's"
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
  if [ $level = demod8_150 ]; then
    own ${level}_q1_sums speed_grade_sums
  fi

  signoff run signoff/$level.toml "$@" || status=1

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

own equiv_d2 make --no-print-directory -s equiv_d2
own release_equiv make --no-print-directory -s release_equiv
for release in 1.0 1.1 d2; do
  own release_$release make --no-print-directory -s release RELEASE=$release
done

echo "own scripts: $passed passed, $failed failed"
[ $status -eq 0 ] && [ $failed -eq 0 ]
