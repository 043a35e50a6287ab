#!/bin/bash
# Landing checks of the demod block, each counted as passed or failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
design=design8_150.json
build=build/demod8_150
place=$build/place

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
      $place/demod.def > build/ci/bad_floorplan.def
  python3 scripts/check_floorplan.py build/ci/bad_floorplan.def --chains > build/ci/bad_floorplan.out
  local status=$?
  cat build/ci/bad_floorplan.out
  [ $status -ne 0 ] && grep -q "FAIL  ring pair" build/ci/bad_floorplan.out \
    && grep -q "FAIL  pins on their edges.*fe_valid" build/ci/bad_floorplan.out
}

bad_bench_lock() {
  # One case word changed in a copy must be caught.
  local copy=build/ci/bench_lock_bad
  rm -rf $copy
  mkdir -p $copy/tests
  cp -r tb design.json design8.json design8_150.json $copy/
  cp -r tests/cases $copy/tests/
  sed -i '1s/^./x/' $copy/tests/cases/workload/ch0_in.hex
  ! python3 scripts/bench_lock.py --root $copy > build/ci/bench_lock_bad.out
  local status=$?
  cat build/ci/bench_lock_bad.out
  [ $status -eq 0 ] && grep -q "FAIL: tests/cases/workload/ch0_in.hex changed" build/ci/bench_lock_bad.out
}

# Sources
step cases python3 model/gen_cases.py --check
step bench_lock python3 scripts/bench_lock.py
step bench_lock_bad_input bad_bench_lock
step four_state scripts/four_state.sh
step four_state_bad_input bash -c '! scripts/four_state.sh +skip_reset'

# Function: six channels (demod), and the eight-channel RTL at the speed
# grade's 6.667 ns with coverage and mutants, and at demod8 1.0's 7.272 ns
# with the bench alone, since coverage and the mutants do not depend on the
# period. CI_JOBS caps the parallel bench runs on a shared machine.
only=lock,design,bench,coverage,mutants
jobs=${CI_JOBS:-8}
step function signoff_step signoff/demod.toml build/ci/function.txt --only $only -j $jobs --out build/ci/signoff_function
step function150 signoff_step signoff/demod8_150.toml build/ci/function150.txt --only $only -j $jobs \
  --out build/ci/signoff_function150
step function8 signoff_step signoff/demod8.toml build/ci/function8.txt --only lock,design,bench -j $jobs \
  --out build/ci/signoff_function8

# Restarts, resets and FIFO stops at six channels and at the speed grade,
# with the reset edge bench, and each bench's bad input
step restart tests/restart.sh --design design.json
step restart150 tests/restart.sh --design design8_150.json
step restart_bad_input bash -c 'tests/restart.sh --design design.json --bad reference fresh_restart | tee /dev/stderr \
  | grep -q "^fresh_restart *BENCH FAIL"'
step reset_edge_bad_input bash -c 'tests/restart.sh --design design.json --bad edge | tee /dev/stderr \
  | grep -q "^reset_edge *BENCH FAIL"'
step core_reset_bad_input bash -c 'tests/restart.sh --design design.json --bad status | tee /dev/stderr \
  | grep -q "^core_reset *BENCH FAIL"'

# The speed grade through placement, its netlist after global placement
# proved against the RTL, and the checks of the placed layout. demod8 1.0's
# layout is built from its commit (make release RELEASE=d2), as release 1.2's
# is, and not in CI.
step flow make --no-print-directory LEVEL=demod8_150 global place equiv
step early signoff_step signoff/demod8_150.toml build/ci/early.txt --early $place/demod.def --out build/ci/signoff_early
step floorplan python3 scripts/check_floorplan.py $place/demod.def --stage place --chains \
  --congestion $place/congestion.rpt
step floorplan_bad_input bad_floorplan
step scan_shift scripts/scan_shift.sh $place/demod.v --design $design
step scan_shift_bad_input bash -c "! scripts/scan_shift.sh $place/demod.v --design $design --bad swap"
step capture scripts/capture_sim.sh $place/demod.v --design $design
step capture_bad_input bash -c "! scripts/capture_sim.sh $place/demod.v --design $design --bad pulses"
step capture_bad_one_pulse bash -c "! scripts/capture_sim.sh $place/demod.v --design $design --bad core_pulses_1"
step capture_bad_three_pulses bash -c "! scripts/capture_sim.sh $place/demod.v --design $design --bad fe_pulses_3"
step gates python3 scripts/check_gates.py $place/demod.v
step gates_bad_input bash -c "! python3 scripts/check_gates.py $place/demod.v --bad test_mode --out build/ci/gates_bad.v"
step gated_capture scripts/gate_capture.sh $place/demod.v --design $design
step gated_capture_bad_input bash -c "! scripts/gate_capture.sh $place/demod.v --design $design --bad test_mode"

# The six-channel engine (release 1.3) through placement, with the same checks
# of its placed layout
place6=build/demod/place
step flow6 make --no-print-directory LEVEL=demod global place equiv
step early6 signoff_step signoff/demod.toml build/ci/early6.txt --early $place6/demod.def --out build/ci/signoff_early6
step floorplan6 python3 scripts/check_floorplan.py $place6/demod.def --stage place --chains \
  --congestion $place6/congestion.rpt
step scan_shift6 scripts/scan_shift.sh $place6/demod.v --design design.json
step capture6 scripts/capture_sim.sh $place6/demod.v --design design.json
step gates6 python3 scripts/check_gates.py $place6/demod.v
step gated_capture6 scripts/gate_capture.sh $place6/demod.v --design design.json

# Hand-off checks on their small case, each with its bad inputs
step handoff_checks scripts/handoff_bad_inputs.sh build/ci/handoff_checks

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
