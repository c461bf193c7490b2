#!/bin/bash
# A spliced netlist of a late change against the changed netlist it stands for, register by register
# (eqcheck --paired), with scan held off. Exit 0: equal. Exit 1: the compare points that differ are written
# to the third argument, one a line. Any other end, a missing input or an unread report exits 2.
set -uo pipefail
new=${1:-}
spliced=${2:-}
differs=${3:-}
for file in "$new" "$spliced" $SLOW_LIB_FILES $MACRO_LIBS $BLOCK_LIBS_SLOW; do
    [ -f "$file" ] || { echo "splice_check: missing file ${file:-(none given)}" >&2; exit 2; }
done
[ -n "$differs" ] || { echo "splice_check: no file for the differences" >&2; exit 2; }
command -v eqcheck > /dev/null || { echo "splice_check: eqcheck not found" >&2; exit 2; }
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below.
work=$(realpath -m "$BUILD_DIR")/splice_check
rm -rf "$work"
mkdir -p "$work/in"
cp "$new" "$work/in/new.v"
cp "$spliced" "$work/in/spliced.v"
libraries=$(for lib in $SLOW_LIB_FILES $MACRO_LIBS $BLOCK_LIBS_SLOW; do echo --lib "$(realpath "$lib")"; done)
clocks=$(for clock in $CLOCK_PORTS; do echo --clock "$clock"; done)
(cd "$work" && timeout 1800 eqcheck in/new.v in/spliced.v --top "$DESIGN" --paired --const scan_en=0 $clocks \
    $libraries --threads "$THREADS" --report report.json > check.out 2>&1)
status=$?
if [ $status -eq 0 ]; then
    echo "splice_check: equal"
    exit 0
fi
if [ $status -ne 1 ]; then
    tail -5 "$work/check.out" >&2
    echo "splice_check: no answer (exit $status), log $work/check.out" >&2
    exit 2
fi
python3 - "$work/report.json" "$differs" <<'PYTHON' || exit 2
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
points = [difference["golden"] for difference in comparison["differences"]]
if not points or comparison.get("differences_truncated"):
    sys.exit("splice_check: the report lists no differences, or not all of them")
open(sys.argv[2], "w").write("".join(point + "\n" for point in points))
print("splice_check: %d compare points differ" % len(points))
PYTHON
exit 1
