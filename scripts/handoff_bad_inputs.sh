#!/bin/bash
# Hand-off checks on the small case in tests/cases/handoff: each passes on the
# case as it is and fails on a copy with one fault.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/handoff
work=${1:-build/handoff_bad_inputs}
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}/lib
slow=$kit/sg13g2_stdcell_slow_1p08V_125C.lib
fast=$kit/sg13g2_stdcell_fast_1p32V_m40C.lib
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# A case passes when the check's exit status is the one expected and, for a
# bad copy, its output names the fault.
expect() {
  local name=$1 status=$2 fault=$3
  shift 3
  "$@" > "$work/$name.out" 2>&1
  local got=$?
  if [ $got -eq "$status" ] && { [ -z "$fault" ] || grep -qF -- "$fault" "$work/$name.out"; }; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $got, expected $status${fault:+ with: $fault})"
    cat "$work/$name.out"
  fi
}

lef() { python3 flow/check_handoff.py lef --top handoff_case "$cases/case.v" "$@"; }
pins() { python3 flow/check_handoff.py pins "$@"; }
ports() { python3 flow/check_handoff.py ports --top handoff_case "$@"; }
sdc() {
  python3 flow/check_handoff.py sdc --top handoff_case --logs "$work/sdc" \
    --corner slow="$slow" --corner fast="$fast" "$cases/case.v" "$@"
}

# The case's own LEF obstructs Metal1 alone, so the LEF check reads a copy
# with the obstructions that the hand-off writes: Metal1 to Metal5 over the
# whole die and the given rectangles on TopMetal1.
obstructed() {
  local name=$1
  shift
  {
    sed '/^  OBS$/,$d' "$cases/case.lef"
    echo "  OBS"
    for layer in Metal1 Metal2 Metal3 Metal4 Metal5; do
      printf '    LAYER %s ;\n     RECT  0 0 20 20 ;\n' $layer
    done
    echo "    LAYER TopMetal1 ;"
    printf '     RECT  %s ;\n' "$@"
    printf '  END\nEND handoff_case\n\nEND LIBRARY\n'
  } > "$work/$name.lef"
}
obstructed obstructed "0 0 20 1" "0 1 4.4 19" "7.6 1 12.4 19" "15.6 1 20 19" "0 19 20 20"

# The case as it is
expect lef 0 "" lef "$work/obstructed.lef"
expect pins 0 "" pins "$cases/case.lef" "$cases/case.def"
expect ports 0 "" ports "$cases/case.v" "$cases/case.lib"
expect sdc 0 "" sdc "$cases/case.sdc"

# q[1] moved from the east edge to the north edge in the DEF
sed '/^ *- q\[1\] /,/PLACED/s/PLACED ( 19640 12000 )/PLACED ( 12000 19900 )/' "$cases/case.def" > "$work/moved_pin.def"
expect pins_moved_pin 1 "q[1] on the east edge in the LEF, north in the DEF" \
  pins "$cases/case.lef" "$work/moved_pin.def"

# TopMetal1 obstructed by the supply stripes alone, as the hand-off wrote it
# before, and over the whole die, which covers the supply pins
obstructed stripes "4.4 1 7.6 19" "12.4 1 15.6 19"
expect lef_stripes 1 "TopMetal1 neither obstructed nor a supply pin over 284.800 um2" lef "$work/stripes.lef"
obstructed whole_die "0 0 20 20"
expect lef_whole_die 1 "TopMetal1 obstruction covers VDD" lef "$work/whole_die.lef"

# Metal3 left open
sed '/^  OBS$/,/^  END$/{/LAYER Metal3 ;/,+1d}' "$work/obstructed.lef" > "$work/open_metal3.lef"
expect lef_open_metal3 1 "Metal3 not obstructed over the whole die" lef "$work/open_metal3.lef"

# d[1] dropped from the Liberty model
sed '/pin("d\[1\]")/,/^      }/d' "$cases/case.lib" > "$work/dropped_pin.lib"
expect ports_dropped_pin 1 "port d[1] missing" ports "$cases/case.v" "$work/dropped_pin.lib"

# A load on a port that the netlist does not have
{ cat "$cases/case.sdc"; echo 'set_load -pin_load 0.0200 [get_ports {q_valid}]'; } > "$work/missing_port.sdc"
expect sdc_missing_port 1 "unmatched get_ports q_valid" sdc "$work/missing_port.sdc"

# The same with -quiet, which silences the timer but not the check
{ cat "$cases/case.sdc"; echo 'set_load -pin_load 0.0200 [get_ports -quiet {q_valid}]'; } > "$work/quiet_query.sdc"
expect sdc_quiet_query 1 "unmatched get_ports -quiet q_valid" sdc "$work/quiet_query.sdc"

# A driving cell bound to the slow library, read at the fast corner
sed 's/^set_driving_cell /&-library sg13g2_stdcell_slow_1p08V_125C /' "$cases/case.sdc" > "$work/slow_library.sdc"
expect sdc_slow_library 1 "slow_library.sdc at fast:" sdc "$work/slow_library.sdc"

# The case's clock against the period of a design file, and of another one
echo '{"clocks": [{"port": "clk", "period_ns": 5.0}]}' > "$work/design.json"
echo '{"clocks": [{"port": "clk", "period_ns": 4.5}]}' > "$work/other_period.json"
expect sdc_period 0 "" sdc --design "$work/design.json" "$cases/case.sdc"
expect sdc_other_period 1 "clk at 5 ns in the SDC, 4.5 ns in" sdc --design "$work/other_period.json" "$cases/case.sdc"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
