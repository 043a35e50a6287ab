#!/bin/bash
# eqcheck of a functional ECO: tools/equiv_eco.sh FINAL SYNTH STAGES OUT_DIR RTL_FILES...
# The final netlist is 1.0's logic with new cones, so the hints of the new
# synthesis do not fit it. The RTL is proved against the new synthesis with its
# hints, and that netlist against the final one register by register.
set -euo pipefail
final=$1
synth=$2
stages=$3
out=$(realpath -m "$4")
shift 4

tools/equiv.sh "$synth" "$stages" "$out/rtl" "$@"

# Both netlists keep scan_out as an inner wire; only the layout drives it.
rm -rf "$out/final"
mkdir -p "$out/final/in"
for pair in "$synth:golden.v" "$final:net.v"; do
  python3 - "${pair%%:*}" "$out/final/in/${pair##*:}" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r"\bscan_out\s*,\s*", "", header, count=1)
body = re.sub(r"\boutput\s+(\[7:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(header + ");" + body)
PYTHON
  if grep -q "output.*scan_out" "$out/final/in/${pair##*:}"; then
    echo "equiv: scan_out was not taken off ${pair%%:*}" >&2
    exit 1
  fi
done

liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIBS_SLOW)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$THREADS|" tools/equiv_paired.yaml > "$out/final/job.yaml"
cd "$out/final"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | cut -c1-400
if [ $status -ne 0 ]; then
  tail -20 run.log
  echo "equiv: eqcheck exited with $status; only 0 passes" >&2
  exit 1
fi
