#!/bin/bash
# Each mode's constraints as the timer reads them, from a revision and from the working tree
# Usage: scripts/sdc_written.sh LEVEL OUT [REVISION]   (LEVEL demod, demod8 or demod8_150; REVISION HEAD)
set -u
cd "$(dirname "$0")/.."
[ $# -ge 2 ] || { echo "usage: scripts/sdc_written.sh LEVEL OUT [REVISION]"; exit 1; }
level=$1
out=$2
revision=${3:-HEAD}
modes="func shift capture"

# Level
# The speed grade has no layout yet, so it is read with demod8's netlist.
case $level in
  demod) design=design.json top=demod netlist=build/release-1.2/build/demod-1.2/final/demod.v ;;
  demod8) design=design8.json top=demod8 netlist=build/release-d2/build/demod8/final/demod.v ;;
  demod8_150) design=design8_150.json top=demod8 netlist=build/release-d2/build/demod8/final/demod.v ;;
  *) echo "SDC WRITTEN FAIL: unknown level $level"; exit 1 ;;
esac
config=signoff/$level.toml
for input in $design $config $netlist; do
  [ -f $input ] || { echo "SDC WRITTEN FAIL: no $input"; exit 1; }
done

# Periods of the design file, which every mode of the sign-off configuration must give alike
periods=$(python3 - $design $config <<'PERIODS'
import json
import sys
import tomllib

design, config = sys.argv[1:]
names = {"clk_core": "CLK_CORE_PERIOD_NS", "clk_fe": "CLK_FE_PERIOD_NS", "pclk": "PCLK_PERIOD_NS",
         "scan_clk": "SCAN_CLK_PERIOD_NS"}
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open(design))["clocks"]}
faults = [f"{design} gives no period for {port}" for port in names if port not in clocks]
with open(config, "rb") as channel:
    modes = tomllib.load(channel).get("mode", [])
if not modes:
    faults.append(f"{config} has no [[mode]]")
for mode in modes:
    given = mode.get("vars", {})
    for port, name in names.items():
        if port in clocks and (name not in given or float(given[name]) != clocks[port]):
            faults.append(f"{config} mode {mode['name']}: {name} = {given.get(name, 'missing')}, "
                          f"{design} gives {clocks[port]}")
if faults:
    print("\n".join(f"SDC WRITTEN FAIL: {fault}" for fault in faults))
    sys.exit(1)
print(" ".join(f"{name}={clocks[port]}" for port, name in names.items()))
PERIODS
) || { echo "$periods"; exit 1; }
export $periods

# Kit, as the Makefile exports it for the layout scripts
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
export PLATFORM_DIR=$platform FLOW_DIR=$PWD/flow THREADS=1
export TECH_LEF=$platform/lef/sg13g2_tech.lef CELL_LEF=$platform/lef/sg13g2_stdcell.lef
export LIB_SLOW=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LEFS=$(for name in $srams; do printf '%s ' $sram/lef/$name.lef; done)
export MACRO_LIBS_SLOW=$(for name in $srams; do printf '%s ' $sram/lib/${name}_slow_1p08V_125C.lib; done)
export MACRO_LIBS_FAST=$(for name in $srams; do printf '%s ' $sram/lib/${name}_fast_1p32V_m55C.lib; done)

# The revision's constraints
rm -rf $out/base $out/tree $out/missing
mkdir -p $out/base/constraints $out/tree $out/missing
for file in $modes common; do
  git show $revision:constraints/$file.sdc > $out/base/constraints/$file.sdc || \
    { echo "SDC WRITTEN FAIL: no constraints/$file.sdc at $revision"; exit 1; }
done

session() {
  local sdc=$1 written=$2 log=$3
  NETLIST=$netlist TOP=$top SDC=$sdc OUT_SDC=$written \
    openroad -threads 1 -no_splash -exit scripts/sdc_written.tcl > $log 2>&1 && [ -s $written ]
}

# Sessions, four at a time with one thread each
# The last of the first four reads the working tree's func.sdc without
# CLK_CORE_PERIOD_NS, which must stop it.
for mode in $modes; do
  session $out/base/constraints/$mode.sdc $out/base/$mode.sdc $out/base/$mode.log &
done
(unset CLK_CORE_PERIOD_NS; session constraints/func.sdc $out/missing/func.sdc $out/missing/func.log) &
wait
for mode in $modes; do
  session constraints/$mode.sdc $out/tree/$mode.sdc $out/tree/$mode.log &
done
wait

for mode in $modes; do
  for side in base tree; do
    if [ ! -s $out/$side/$mode.sdc ] || grep -q '^ERROR' $out/$side/$mode.log; then
      grep -m3 'ERROR\|Error' $out/$side/$mode.log
      echo "SDC WRITTEN FAIL: $side $mode session wrote no SDC, see $out/$side/$mode.log"
      exit 1
    fi
  done
done
if [ -s $out/missing/func.sdc ] || ! grep -q 'CLK_CORE_PERIOD_NS' $out/missing/func.log; then
  echo "SDC WRITTEN FAIL: func.sdc was read without CLK_CORE_PERIOD_NS, see $out/missing/func.log"
  exit 1
fi
echo "missing CLK_CORE_PERIOD_NS: $(grep -m1 '^ERROR' $out/missing/func.log)"

# Comparison, one command a line
# The timer breaks a command over lines and joins exceptions of equal value,
# so commands are compared whole and the diff names every port they hold.
identical=0
for mode in $modes; do
  for side in base tree; do
    sed -e ':join' -e '/\\$/{N; s/ *\\\n */ /; b join}' $out/$side/$mode.sdc > $out/$side/$mode.commands
  done
  diff $out/base/$mode.commands $out/tree/$mode.commands > $out/$mode.diff
  changed=$(grep -c '^>' $out/$mode.diff)
  if [ $changed = 0 ] && cmp -s $out/base/$mode.sdc $out/tree/$mode.sdc; then
    identical=$((identical + 1))
    echo "$level $mode: identical"
  else
    echo "$level $mode: $changed commands differ"
    grep '^[<>]' $out/$mode.diff | cut -c1-240 | sed 's/^/  /'
  fi
done
echo "sdc_written $level: $identical of 3 modes as at $revision, $periods"
[ $identical = 3 ]
