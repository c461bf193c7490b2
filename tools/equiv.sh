#!/bin/bash
# Equivalence of the final netlist of a level against its RTL (eqcheck), with scan held off
#
# The proof goes in two steps that chain: the RTL against the synthesized netlist, with the synthesis
# stages as hints, and the synthesized netlist against the final one, whose registers keep their names.
# The final netlist against the RTL in one job ran out of its budget on the lane.
set -euo pipefail

# inputs, all of them before the reference is written
netlist=${1:-}
missing=0
for file in "$netlist" "$SYNTH_NETLIST" $RTL_FILES $SLOW_LIB_FILES $MACRO_LIBS $BLOCK_LIBS_SLOW; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing file ${file:-(no netlist given)}" >&2
        missing=1
    fi
done
if [ ! -d "$SYNTH_STAGES" ]; then
    echo "equiv: missing synthesis stages $SYNTH_STAGES" >&2
    missing=1
fi
for command in gatesyn eqcheck; do
    if ! command -v $command > /dev/null; then
        echo "equiv: $command not found" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 2
budget=${EQUIV_BUDGET_S:-1800}
# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below.
work=$(realpath -m "$BUILD_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# The RTL ties scan_out low and the layout drives it from the chains, so every design loses that port.
gatesyn ref --top "$DESIGN" --threads "$THREADS" --remove-port scan_out --findings "$work/findings.txt" \
    $(for lib in $SLOW_LIB_FILES $MACRO_LIBS $BLOCK_LIBS_SLOW; do echo --lib "$lib"; done) \
    -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
drop_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1, flags=re.S)
text = re.sub(r"(module\s+\w+\s*\(\s*)scan_out\s*,", r"\1", text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
}
drop_scan_out "$SYNTH_NETLIST" "$work/in/synth.v"
drop_scan_out "$netlist" "$work/in/netlist.v"
cp -r "$(realpath "$SYNTH_STAGES")" "$work/in/stages"

# An x, an undriven net or a full or parallel case in the RTL lets the netlist take any value there, so the
# check then treats the reference's x as a don't-care; the findings say where.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference has open values, taken as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt" | head -20
fi

# The check runs in its own folder, and refuses links, so every library goes by its real path.
libraries=$(for lib in $SLOW_LIB_FILES $MACRO_LIBS $BLOCK_LIBS_SLOW; do printf "'%s', " "$(realpath "$lib")"; done)

# job NAME GOLDEN CANDIDATE GOLDEN_X EXTRA: one eqcheck job; only exit 0 passes
job() {
    cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2', 'in/reference.v.boxes']
  - ['in/$3', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $4
coarse_cells: true
clock: [${CLOCK_PORTS// /, }]
control_rule: off
constants: {scan_en: 0}
${EQUIV_RESET:+reset: $EQUIV_RESET}
${EQUIV_RESET:+reset_cycles: 2}
$5
threads: $THREADS
budget_wall_s: $budget
report_json: $1.json
log_file: $1.log
JOB
    # A job that outlives its budget by ten minutes is stopped, and ends as no answer.
    local status=0
    (cd "$work" && timeout $((budget + 600)) eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
    echo "equiv $1: exit $status, $(grep -m1 -o 'Verdict: .*' "$work/$1.out" | cut -c1-300 || echo 'no verdict')"
    if [ $status -ne 0 ]; then
        tail -5 "$work/$1.out"
        echo "equiv: FAIL at $1, log $work/$1.out"
    fi
    return $status
}

job synthesis reference.v synth.v "$golden_x" "hints: ['in/stages']"
job layout synth.v netlist.v free ""
echo "equiv: PASS, both steps equivalent"
