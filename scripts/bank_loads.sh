#!/bin/bash
# Load shares of the wide register banks in the bench's workload run, RTL
# Usage: scripts/bank_loads.sh [--demod8] [--design FILE] SOURCE_DIR OUT_DIR  (SOURCE_DIR holds rtl/, tb/ and tests/cases/)
#   clk_core runs at its period in FILE, by default this checkout's design.json (design8.json with --demod8)
set -eu
project=$(cd "$(dirname "$0")/.." && pwd)
top=demod
defines=""
cases=tests/cases
design=""
while [ $# -gt 0 ]; do
  case $1 in
    --demod8) top=demod8; defines="-DDEMOD8"; cases=tests/cases/eight; shift ;;
    --design) [ $# -ge 2 ] || { echo "BANK LOADS FAIL: --design needs a file"; exit 1; }
              design=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || { echo "BANK LOADS FAIL: give SOURCE_DIR and OUT_DIR"; exit 1; }
source=$(realpath "$1")
out=$(realpath -m "$2")
[ -n "$design" ] || { design=$project/design.json; [ $top = demod8 ] && design=$project/design8.json; }
period=$(python3 "$project/scripts/clock_periods.py" "$design" --top $top --value clk_core 2>&1) \
  || { echo "$period"; echo "BANK LOADS FAIL: no clk_core period from $design"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
cd "$source"

# The counters are bound into the units, so the bench itself is unchanged.
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
  --top-module demod_tb -Mdir "$out/obj" -o demod_tb tb/demod_tb.sv rtl/*.sv "$project/tests/power/bank_loads.sv" \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/demod_tb" +test=workload +cases=$cases +period_ns=$period > "$out/run.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/run.log" || { echo "BANK LOADS FAIL: the workload run did not pass, see $out/run.log"; exit 1; }
echo "clk_core at $period ns ($design)"
grep '^bank ' "$out/run.log"
test "$(grep -c '^bank ' "$out/run.log")" -gt 0 || { echo "BANK LOADS FAIL: no counter reported"; exit 1; }
