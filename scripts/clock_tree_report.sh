#!/bin/bash
# Insertion delay and skew of each clock domain on the routed layout, at the
# slow corner (1.08 V 125 C, max RC) and the fast corner (1.32 V -40 C, min RC),
# with propagated clocks on extracted wires: func mode for clk_core, clk_fe and
# pclk, shift mode for scan_clk, and capture mode for clk_core, clk_fe and
# scan_clk, which there reaches the pclk domain. Sinks are the register clock
# pins and the SRAM clock pins; the arrival at each is the latest of its active
# edge from the clock port (5% late derate included).
#
# Usage: clock_tree_report.sh [--def DEF] [--spef SPEF] [--spef-slow SPEF]
#          [--spef-fast SPEF] [--extract] [--estimate] [--insertion NS] [--skew NS] [--no-shift]
#          [--out DIR]
# --spef: parasitics from the kit's reference rules (nominal); the slow corner
#   reads them with capacitance x1.12 and the fast one x0.88, the spread of the
#   kit's max and min rule sets, as signoff does. Default build/demod8/final/demod.spef.
# --spef-slow, --spef-fast: a corner's own parasitics, read as they are.
# --extract: extract the nominal parasitics from the DEF instead of reading --spef.
# --estimate: wire parasitics estimated from the placement, for a layout that is
#   not yet routed (the clock tree stage); no SPEF is read. Run it with
#   TIMER set to the layout tool (make cts_report does), so that clock trunks
#   are priced on the layers they will be routed on, as the flow's stages see them.
#   That tool's timer gives late arrivals at the slow corner only, so this mode
#   judges the slow corner and says so; the fast corner is judged on the routed
#   layout.
# --no-shift: func mode alone, without the test modes.
# --out: folder of the sink lists and logs, default build/own/clock_tree.
# TIMER: the timer's command, default openroad.
# A corner left with no parasitics fails.
set -u
cd "$(dirname "$0")/.."
start=$(date +%s)
def=build/demod8/final/demod.def
spef=build/demod8/final/demod.spef
spef_slow=""
spef_fast=""
extract=0
estimate=0
insertion_limit=2.7
skew_limit=0.6
shift_mode=1
out=build/own/clock_tree
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --spef-slow) spef_slow=$2; shift 2 ;;
    --spef-fast) spef_fast=$2; shift 2 ;;
    --extract) extract=1; shift ;;
    --estimate) estimate=1; shift ;;
    --insertion) insertion_limit=$2; shift 2 ;;
    --skew) skew_limit=$2; shift 2 ;;
    --no-shift) shift_mode=0; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "CLOCK TREE FAIL: unknown option $1"; exit 1 ;;
  esac
done
mkdir -p $out
rm -f $out/sinks_*.txt $out/*.log

# Kit, as the Makefile exports it for the layout scripts
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
export PLATFORM_DIR=$platform FLOW_DIR=$PWD/flow
export TECH_LEF=$platform/lef/sg13g2_tech.lef CELL_LEF=$platform/lef/sg13g2_stdcell.lef
export LIB_SLOW=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LEFS=$(for name in $srams; do printf '%s ' $sram/lef/$name.lef; done)
export MACRO_LIBS_SLOW=$(for name in $srams; do printf '%s ' $sram/lib/${name}_slow_1p08V_125C.lib; done)
export MACRO_LIBS_FAST=$(for name in $srams; do printf '%s ' $sram/lib/${name}_fast_1p32V_m55C.lib; done)

[ -f "$def" ] || { echo "CLOCK TREE FAIL: no DEF $def"; exit 1; }

# Nominal parasitics: extracted here, or the given file
if [ $extract = 1 ]; then
  spef=$out/nominal.spef
  cat > $out/extract.tcl <<EXTRACT
read_lef \$::env(TECH_LEF)
read_lef \$::env(CELL_LEF)
foreach lef \$::env(MACRO_LEFS) { read_lef \$lef }
read_def $def
source \$::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $spef
EXTRACT
  openroad -threads 3 -no_splash -exit $out/extract.tcl > $out/extract.log 2>&1
  grep -q '^\*D_NET' $spef 2>/dev/null || { tail -5 $out/extract.log; echo "CLOCK TREE FAIL: extraction from $def found no net"; exit 1; }
fi

# Each corner's parasitics; the nominal file scaled where a corner has none of its own
notes=""
[ $estimate = 1 ] && { spef=""; spef_slow=""; spef_fast=""; notes=" estimated from the placement at both corners;"; }
for corner in slow fast; do
  [ $estimate = 1 ] && continue
  if [ $corner = slow ]; then given=$spef_slow; scale=1.12; else given=$spef_fast; scale=0.88; fi
  if [ -n "$given" ]; then
    [ -f "$given" ] || { echo "CLOCK TREE FAIL: no $corner SPEF $given"; exit 1; }
    eval spef_$corner=\$given
  elif [ -n "$spef" ] && [ -f "$spef" ]; then
    grep -m1 -q '^\*C_UNIT 1 PF' "$spef" || { echo "CLOCK TREE FAIL: $spef has no '*C_UNIT 1 PF' line to scale"; exit 1; }
    sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" "$spef" > $out/$corner.spef
    eval spef_$corner=$out/$corner.spef
    notes="$notes $corner: $spef with C x$scale;"
  else
    notes="$notes $corner: no SPEF;"
  fi
done
[ $estimate = 1 ] || [ -n "$spef_slow$spef_fast" ] || { echo "CLOCK TREE FAIL: no SPEF for either corner (${spef:-none given})"; exit 1; }
echo "parasitics:$notes"

# One timing session per mode: func with 2 threads, the test modes beside it with 1 each
run_mode() {
  local mode=$1 threads=$2
  DEF=$def SDC=constraints/$mode.sdc ESTIMATE=$estimate SPEF_SLOW=$spef_slow SPEF_FAST=$spef_fast OUT=$out/sinks_$mode.txt THREADS=$threads \
    ${TIMER:-openroad} -threads $threads -no_splash -exit scripts/clock_tree.tcl > $out/$mode.log 2>&1
}
run_mode func 2 &
test_modes=""
if [ $shift_mode = 1 ]; then
  test_modes="shift capture"
  run_mode shift 1 &
  run_mode capture 1 &
fi
wait
for mode in func $test_modes; do
  if ! grep -q '^sinks ' $out/$mode.log || [ ! -s $out/sinks_$mode.txt ]; then
    grep -i 'error' $out/$mode.log | head -5
    echo "CLOCK TREE FAIL: $mode timing session ended early, see $out/$mode.log"
    exit 1
  fi
  grep '^sinks \|^SRAMs \|^corners ' $out/$mode.log | sed "s/^/$mode: /"
  # a sink that no clock reaches is off the tree
  unclocked=$(sed -n 's/^sinks .*with no clock arrival //p' $out/$mode.log)
  if [ "$unclocked" != 0 ]; then
    grep '^no clock arrival' $out/$mode.log | head -5
    echo "CLOCK TREE FAIL: $unclocked sinks reached by no clock in $mode mode"
    exit 1
  fi
  # unmatched nets mean the SPEF is not this layout's
  missing=$(grep -c 'STA-1[0-9]*.*not found\|SPEF.*not found' $out/$mode.log)
  [ "$missing" -gt 0 ] && { echo "CLOCK TREE FAIL: $missing SPEF names not found in $def, see $out/$mode.log"; exit 1; }
done

seconds=$(( $(date +%s) - start ))
python3 - "$out" "$insertion_limit" "$skew_limit" "$shift_mode" "$spef_slow" "$spef_fast" "$def" "$seconds" "$estimate" <<'SUMMARY'
import sys
from collections import defaultdict
out, insertion_limit, skew_limit, shift_mode, spef_slow, spef_fast, layout, seconds, estimate = sys.argv[1:]
insertion_limit, skew_limit = float(insertion_limit), float(skew_limit)
domains = [("func", "clk_core"), ("func", "clk_fe"), ("func", "pclk")]
if shift_mode == "1":
    domains += [("shift", "scan_clk"), ("capture", "clk_core"), ("capture", "clk_fe"), ("capture", "scan_clk")]
has = {"slow": bool(spef_slow) or estimate == "1", "fast": bool(spef_fast)}
corners = ("slow",) if estimate == "1" else ("slow", "fast")
arrivals = defaultdict(list)
for mode in {mode for mode, clock in domains}:
    for line in open(f"{out}/sinks_{mode}.txt"):
        clock, corner, kind, pin, time = line.split()
        arrivals[mode, clock, corner].append((float(time), kind, pin))
misses = []
summary = []
print(f"{'domain':16} {'corner':6} {'sinks':>5} {'srams':>5} {'insertion':>9} {'skew':>6} {'flops':>6}  result   (ns; limits {insertion_limit} and {skew_limit})")
for mode, clock in domains:
    name = clock if mode in ("func", "shift") else f"{clock} {mode}"
    for corner in corners:
        if not has[corner]:
            print(f"{name:16} {corner:6} no parasitics for this corner: FAIL")
            misses.append(f"{name} {corner} no SPEF")
            continue
        sinks = arrivals[mode, clock, corner]
        if not sinks:
            print(f"{name:16} {corner:6} no sink reached: FAIL")
            misses.append(f"{name} {corner} no sinks")
            continue
        times = [time for time, kind, pin in sinks]
        flops = [time for time, kind, pin in sinks if kind == "flop"]
        srams = sum(1 for time, kind, pin in sinks if kind == "sram")
        latest = max(sinks)
        earliest = min(sinks)
        insertion = latest[0]
        skew = insertion - earliest[0]
        flop_skew = max(flops) - min(flops) if flops else 0.0
        fails = []
        if insertion > insertion_limit:
            fails.append("insertion")
        if skew > skew_limit:
            fails.append("skew")
        result = "FAIL " + "+".join(fails) if fails else "pass"
        print(f"{name:16} {corner:6} {len(sinks):5} {srams:5} {insertion:9.3f} {skew:6.3f} {flop_skew:6.3f}  {result}")
        print(f"{'':24} latest {latest[2]} {latest[0]:.3f}, earliest {earliest[2]} {earliest[0]:.3f}")
        summary.append(f"{name} {corner} {insertion:.2f}/{skew:.2f}")
        if fails:
            misses.append(f"{name} {corner} {'+'.join(fails)}")
state = "FAIL" if misses else "PASS"
detail = f"; misses: {', '.join(misses)}" if misses else ""
wires = " (slow corner only, wires estimated from the placement)" if estimate == "1" else ""
print(f"CLOCK TREE {state}{wires}: insertion/skew ns {', '.join(summary)} (limits {insertion_limit}/{skew_limit}){detail}; {layout} in {seconds} s")
sys.exit(1 if misses else 0)
SUMMARY
