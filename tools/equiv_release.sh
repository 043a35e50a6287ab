#!/bin/bash
# eqcheck of the RTL against a release's:
#   tools/equiv_release.sh [--bad] [--design FILE] RELEASE_TREE SOURCE_TREE OUT_DIR
# --design names the design file of both trees (design.json by default), whose
# top, files and defines are read.
set -euo pipefail

bad=0
design=design.json
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --design) [ $# -ge 2 ] || { echo "equiv_release: --design needs a file name" >&2; exit 2; }
              design=$2; shift 2 ;;
    -*) echo "equiv_release: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: tools/equiv_release.sh [--bad] [--design FILE] RELEASE_TREE SOURCE_TREE OUT_DIR" >&2
  exit 2
fi
root=$(dirname "$(dirname "$(realpath "$0")")")
old=$(realpath -e "$1") || { echo "equiv_release: no folder $1" >&2; exit 1; }
new=$(realpath -e "$2") || { echo "equiv_release: no folder $2" >&2; exit 1; }
out=$(realpath -m "$3")
threads=${THREADS:-4}

# Tools and kit
for tool in gatesyn eqcheck python3 timeout; do
  command -v "$tool" > /dev/null || { echo "equiv_release: $tool is not on PATH" >&2; exit 1; }
done
if [ -z "${LIB_SLOW:-}" ]; then
  LIB_SLOW=${FLOW_HOME:?equiv_release: set LIB_SLOW or FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
fi
if [ -z "${MACRO_LIBS_SLOW:-}" ]; then
  sram_libs=${PDK_ROOT:?equiv_release: set MACRO_LIBS_SLOW or PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  MACRO_LIBS_SLOW="$sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
fi
libs=()
liberty=""
for lib in $LIB_SLOW $MACRO_LIBS_SLOW; do
  lib=$(realpath -e "$lib") || { echo "equiv_release: no Liberty file $lib" >&2; exit 1; }
  libs+=(--lib "$lib")
  liberty+="'$lib', "
done

# Sources
# Each tree names its top and files in its own design.json, so a file added
# since the release is read on the new side alone. A release's patched copy
# names its files under the folder that its make wrote, so only the part from
# rtl/ on is taken. Each side is read with the defines of its design file.
design_field() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1])).get(sys.argv[2], [])
print("\n".join(value) if isinstance(value, list) else value)' "$1/$design" "$2"
}
for dir in "$old" "$new"; do
  [ -f "$dir/$design" ] || { echo "equiv_release: $dir has no $design" >&2; exit 1; }
done
[ "$(design_field "$old" defines)" = "$(design_field "$new" defines)" ] || \
  { echo "equiv_release: the trees' $design give different defines" >&2; exit 1; }
defines=()
for name in $(design_field "$new" defines); do
  defines+=(-D "$name")
done
top=$(design_field "$old" top)
[ "$(design_field "$new" top)" = "$top" ] || { echo "equiv_release: the trees have different tops" >&2; exit 1; }
mapfile -t old_files < <(design_field "$old" files | sed -n 's|^\(.*/\)\?rtl/|rtl/|p')
mapfile -t new_files < <(design_field "$new" files | sed -n 's|^\(.*/\)\?rtl/|rtl/|p')
for side in old new; do
  dir=${!side}
  list=${side}_files[@]
  [ "$(design_field "$dir" files | wc -l)" = "$(printf '%s\n' "${!list}" | grep -c .)" ] || \
    { echo "equiv_release: $dir/$design lists files outside an rtl folder" >&2; exit 1; }
done

rm -rf "$out/in" "$out/bad"
mkdir -p "$out/in"

# Bad input
if [ $bad = 1 ]; then
  mkdir -p "$out/bad"
  cp -r "$new/rtl" "$new/$design" "$out/bad/"
  python3 - "$out/bad/rtl/ffe.sv" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"clock_gate\s+u_group_gate\s*\((.*?)\);", text, re.S)
if gate is None:
    sys.exit("equiv_release: no u_group_gate in ffe.sv")
body, count = re.subn(r"(\.enable\s*\(\s*)back_swap\s*\|\|", r"\1(back_swap && k != 0) ||", gate.group(1))
if count != 1:
    sys.exit("equiv_release: the tap groups' gate enable does not start with back_swap in ffe.sv")
open(path, "w").write(text[:gate.start(1)] + body + text[gate.end(1):])
PYTHON
  echo "equiv_release: --bad: the gate of FFE tap group 0 no longer opens on back_swap ($out/bad/rtl/ffe.sv)"
  new=$out/bad
fi

# Both sides in gate cells
# eqcheck reads word-level cells only in the golden (a candidate written by
# gatesyn ref is refused for parameters on an instance), and a paired job takes
# no x of the golden as don't care. So both sides are read alike, with the
# values that the RTL leaves open fixed by one rule, and written at the first
# stage in single-bit cells, before any mapping to the library.
for side in old new; do
  dir=${!side}
  list=${side}_files[@]
  paths=()
  for file in "${!list}"; do
    [ -f "$dir/$file" ] || { echo "equiv_release: $dir/$file is missing" >&2; exit 1; }
    paths+=("$dir/$file")
  done
  gatesyn --top "$top" "${defines[@]}" "${libs[@]}" --registers keep --block --undefined fixed --threads "$threads" \
    --dump "blast=$out/in/$side.gates.v" --stop-after blast "${paths[@]}" \
    > "$out/$side.log" 2>&1 || { tail -20 "$out/$side.log"; echo "equiv_release: gatesyn failed on $dir" >&2; exit 1; }
  if grep -q '^ERROR' "$out/$side.log" || ! grep -q "^module $top\b" "$out/in/$side.gates.v"; then
    tail -20 "$out/$side.log"
    echo "equiv_release: no gate-level copy of $dir" >&2
    exit 1
  fi
done

# Paired proof
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@TOP@|$top|g" \
  "$root/tools/equiv_release.yaml" > "$out/job.yaml"
cd "$out"
rm -f run.log report.json equiv.log
status=0
timeout 960 eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -h "Verdict" run.log | cut -c1-400 || true)
if [ -z "$verdict" ]; then
  tail -20 run.log
  echo "equiv_release: eqcheck printed no verdict (exit $status)" >&2
  exit 1
fi
echo "$verdict"
if [ $status -ne 0 ]; then
  grep -h "diagnosis" run.log | cut -c1-400 || true
  case $status in
    1) meaning="not equivalent" ;;
    2) meaning="no answer" ;;
    3) meaning="candidate refused" ;;
    4) meaning="job, library or golden refused" ;;
    124) meaning="killed after 16 minutes" ;;
    *) meaning="tool error" ;;
  esac
  echo "equiv_release: eqcheck exited with $status ($meaning); only 0 passes" >&2
  exit 1
fi

# What the pass claims
# Registers without a partner may only be clock gates that stand for enables,
# and the claim has to be the strict one.
python3 - report.json <<'PYTHON' || { echo "equiv_release: the report does not show a paired proof" >&2; exit 1; }
import json, sys
report = json.load(open(sys.argv[1]))
registers = report["registers"]
assert report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0, "verdict"
assert "register by register" in report["claim"] and "clock_gates: as_enables" in report["claim"], "claim"
assert registers["paired"] > 0 and registers["clones"] == 0, "pairs"
assert registers["unpaired"] == report["opened_count"], "registers without partner that are no clock gates"
comparison = report["comparison"]
assert comparison["compare_points_compared"] == comparison["compare_points_comparable"] > 0, "points"
print(f"equiv_release: {registers['paired']} registers paired, {registers['renamed_count']} of them as another cell;"
      f" clock gates taken as enables: {report['opened_count'][0]} release, {report['opened_count'][1]} source")
PYTHON
echo "equiv_release: passed in $SECONDS s"
