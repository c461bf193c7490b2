#!/usr/bin/env bash
# Scan shift simulation of the routed top in Poppy: tools/scan_shift.sh [TOP_BUILD_DIR [LANE_BUILD_DIR]]

set -u

top_dir=${1:-build/top}
lane_dir=${2:-build/lane}
out=${SCAN_SHIFT_OUT:-build/scan}
limit=${SCAN_SHIFT_TIMEOUT:-300}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tb/scan_shift_tb.sv

# inputs
missing=0
for file in "$top_dir/final.v" "$top_dir/scan_chains.txt" "$lane_dir/final.v" "$lane_dir/scan_chains.txt" \
  "$bench" tb/scan_chains.py tb/models/activity_record.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
  tb/models/fakeregfile_128x64.sv; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing file $file" >&2
    missing=1
  fi
done
cell_models=("$cells"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cell_models[0]}" ]; then
  echo "scan_shift: no cell models in $cells" >&2
  missing=1
fi
if ! command -v poppy > /dev/null; then
  echo "scan_shift: poppy not found" >&2
  missing=1
fi
if ! [[ $limit =~ ^[1-9][0-9]*$ ]]; then
  echo "scan_shift: time limit '$limit' is not a whole number of seconds" >&2
  missing=1
fi
[ $missing -eq 0 ] || exit 2
mkdir -p "$out/cells" || exit 2

# chain table, with every flop of both netlists in a chain
rm -f "$out/scan_chain_lengths.svh"
python3 tb/scan_chains.py "$top_dir/scan_chains.txt" "$lane_dir/scan_chains.txt" \
  --top-netlist "$top_dir/final.v" --lane-netlist "$lane_dir/final.v" -o "$out/scan_chain_lengths.svh" || exit 2
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$out/scan_chain_lengths.svh")

# The kit ships models of its RVT cells only. The netlists also use LVT and SLVT cells of the same
# function, so each RVT model file gets renamed copies. Its primitives are guarded by macros and stand once.
files=("${cell_models[@]}")
for file in "${cell_models[@]}"; do
  for vt in L:LVT SL:SLVT; do
    copy=$out/cells/$(basename "$file" | sed "s/_RVT_/_${vt#*:}_/")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt%%:*}/g" "$file" > "$copy" || exit 2
    files+=("$copy")
  done
done

# run
log=$out/scan_shift.log
start=$(date +%s)
timeout "$limit" poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 --error-exit 1 \
  --top scan_shift_tb \
  +incdir+"$out" "$top_dir/final.v" "$lane_dir/final.v" tb/models/*.sv "${files[@]}" "$bench" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  verdict="FAIL (time-out after $limit s)"
elif [ $status -ne 0 ]; then
  verdict="FAIL (exit $status)"
elif grep -q -i -E "error|fatal" "$log"; then
  verdict="FAIL (errors in the log)"
elif ! grep -q "^SCAN SHIFT PASS" "$log"; then
  verdict="FAIL (no pass line)"
elif ! grep -q "^scan shift: ${chains:-none} passed, 0 failed" "$log"; then
  verdict="FAIL (not all ${chains:-of the} chains shifted)"
else
  verdict=PASS
fi

grep -i -E "^chain |^scan shift: |^SCAN SHIFT|error|fatal" "$log" | head -n 40
echo "scan_shift: $verdict in $seconds s, log $log"
[ "$verdict" = PASS ]
