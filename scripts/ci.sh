#!/bin/bash
# Landing checks of the demod block, each counted as passed or failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -40 "build/ci/$name.log"
  fi
}

# A sign-off run passes here when nothing it ran failed.
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run $config "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|N/A|OPEN) |^SIGNOFF|^figures|^ +(fail|note)" "$log"
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

bad_floorplan() {
  # A ring turned over and a west pin moved south must both be caught.
  sed -e '0,/\(RM_IHPSG13_2P_256x32_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 S ;/' \
      -e '/^ *- fe_valid /,/PLACED/s/PLACED ( [0-9-]* [0-9-]* )/PLACED ( 600000 100 )/' \
      build/demod/place/demod.def > build/ci/bad_floorplan.def
  python3 scripts/check_floorplan.py build/ci/bad_floorplan.def --chains > build/ci/bad_floorplan.out
  local status=$?
  cat build/ci/bad_floorplan.out
  [ $status -ne 0 ] && grep -q "FAIL  ring pair" build/ci/bad_floorplan.out \
    && grep -q "FAIL  pins on their edges.*fe_valid" build/ci/bad_floorplan.out
}

step cases python3 model/gen_cases.py --check
step four_state scripts/four_state.sh
step four_state_bad_input bash -c '! scripts/four_state.sh +skip_reset'
step function signoff_step signoff/demod.toml build/ci/function.txt --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci_function
step flow make RELEASE=1.0 global place equiv
step early signoff_step signoff/demod.toml build/ci/early.txt --early build/demod/global/demod.def --out build/signoff/ci_early
step floorplan python3 scripts/check_floorplan.py build/demod/place/demod.def --stage place --chains
step floorplan_bad_input bad_floorplan
step scan_shift scripts/scan_shift.sh build/demod/place/demod.v
step scan_shift_bad_input bash -c '! scripts/scan_shift.sh build/demod/place/demod.v --bad swap'
step capture scripts/capture_sim.sh build/demod/place/demod.v
step capture_bad_input bash -c '! scripts/capture_sim.sh build/demod/place/demod.v --bad pulses'
step handoff_checks scripts/handoff_bad_inputs.sh build/ci/handoff_checks

# Release 1.1: the patches of eco/ apply to a copy, whose cases match the
# changed model and whose bench, coverage and mutants pass
step eco_source make RELEASE=1.1 eco_source
step eco_cases bash -c 'cd build/demod-1.1/src && python3 model/gen_cases.py --check'
step eco_function signoff_step signoff/demod_eco.toml build/ci/eco_function.txt \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_eco_function

# Release 1.2: the patches of power/ over those, the new layout through
# placement in 1.1's floorplan, its RTL proved against 1.1's, and the checks
# of the new clock gates, each with its bad input
step power_source make RELEASE=1.2 eco_source
step power_function signoff_step signoff/demod_power.toml build/ci/power_function.txt \
  --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_power_function
step power_flow make RELEASE=1.2 global place equiv
step power_early signoff_step signoff/demod_power.toml build/ci/power_early.txt --early build/demod-1.2/global/demod.def \
  --out build/signoff/ci_power_early
step power_floorplan python3 scripts/check_floorplan.py build/demod-1.2/place/demod.def --stage place --chains
step release_equiv make RELEASE=1.2 release_equiv
step release_equiv_bad_input bash -c '! tools/equiv_release.sh --bad build/demod-1.1/src/rtl build/demod-1.2/src/rtl build/ci/release_equiv_bad'
step gates python3 scripts/check_gates.py build/demod-1.2/place/demod.v
step gates_bad_input bash -c '! python3 scripts/check_gates.py build/demod-1.2/place/demod.v --bad test_mode --out build/ci/gates_bad.v'
step gated_capture scripts/gate_capture.sh build/demod-1.2/place/demod.v
step gated_capture_bad_input bash -c '! scripts/gate_capture.sh build/demod-1.2/place/demod.v --bad test_mode'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
