#!/bin/bash
# eqcheck of a layout netlist against the RTL: [TOP=T DEFINES=D] tools/equiv.sh NETLIST STAGES OUT_DIR RTL_FILES...
# eqcheck refuses links in its paths and inputs in its own folder, so it runs in
# the real output folder with every input copied one folder below.
set -euo pipefail
netlist=$1
stages=$(realpath "$2")
out=$(realpath -m "$3")
shift 3

rm -rf "$out/in"
mkdir -p "$out/in"
libs=()
for lib in $LIB_SLOW $MACRO_LIBS_SLOW; do
  libs+=(--lib "$lib")
done
top=${TOP:-demod}
defines=()
for name in ${DEFINES:-}; do
  defines+=(-D "$name")
done

# The reference is the RTL without the scan outputs, which only the layout drives.
gatesyn ref --top "$top" "${defines[@]}" "${libs[@]}" --remove-port scan_out --findings "$out/findings.txt" \
  -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Where the RTL leaves a value open (a read past the end of a six-entry array,
# say), synthesis may pick any value, so an x of the reference matches anything.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt") findings), so golden_x is dont_care"
fi

# The netlist keeps scan_out as an inner wire.
python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r"\bscan_out\s*,\s*", "", header, count=1)
body = re.sub(r"\boutput\s+(\[7:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + ");" + body)
PYTHON
if grep -q "output.*scan_out" "$out/in/net.v" || ! grep -q "wire.*scan_out" "$out/in/net.v"; then
  echo "equiv: scan_out was not taken off the netlist" >&2
  exit 1
fi
cp -r "$stages" "$out/in/stages"

liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIBS_SLOW)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@TOP@|$top|g" \
  tools/equiv.yaml > "$out/job.yaml"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | cut -c1-400
if [ $status -ne 0 ]; then
  tail -20 run.log
  echo "equiv: eqcheck exited with $status; only 0 passes" >&2
  exit 1
fi
