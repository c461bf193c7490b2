#!/usr/bin/env bash
# Four-state reset simulation in Poppy: tools/four_state.sh DESIGN_FILE... (RTL, or a netlist with its cell models)

set -u

bench=tb/reset_x_tb.sv
top=reset_x_tb
out=${FOUR_STATE_OUT:-build/verif/four_state}
limit=${FOUR_STATE_TIMEOUT:-300}
gate_cell=${FOUR_STATE_GATE_CELL:-ICGx1_ASAP7_75t_R}
pass_line="control outputs known from the end of reset"

# inputs
if [ $# -eq 0 ]; then
  echo "four_state: no design files given" >&2
  exit 2
fi
missing=0
for file in "$@" "$bench" tests/cases/reset.in.hex tests/cases/reset.out.hex; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing file $file" >&2
    missing=1
  fi
done
if ! command -v poppy > /dev/null; then
  echo "four_state: poppy not found" >&2
  missing=1
fi
if ! [[ $limit =~ ^[1-9][0-9]*$ ]]; then
  echo "four_state: time limit '$limit' is not a whole number of seconds" >&2
  missing=1
fi
[ $missing -eq 0 ] || exit 2

# Poppy ignores a --two-state-module that names no module, and the second run would then repeat the first.
if ! grep -q -E "^\s*module\s+$gate_cell\b" "$@" || ! grep -q -E "^\s*$gate_cell\s+\S+\s*\(" "$@"; then
  echo "four_state: the clock gate cell $gate_cell is not defined and instantiated in the design files" >&2
  exit 2
fi
mkdir -p "$out/cells" || exit 2

# The kit ships models of its RVT cells only. Netlists also use LVT and SLVT cells of the same
# function, so each RVT model file given gets renamed copies. Its primitives are guarded by macros
# and stand once.
files=("$@")
for file in "$@"; do
  case $(basename "$file") in
    *_RVT_*.v)
      for vt in L:LVT SL:SLVT; do
        copy=$out/cells/$(basename "$file" | sed "s/_RVT_/_${vt#*:}_/")
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt%%:*}/g" "$file" > "$copy" || exit 2
        files+=("$copy")
      done
      ;;
  esac
done

# Two runs. The second holds the clock gate cells in two states, where an unknown enable closes the
# gate. A four-state gate passes an edge whenever its enable is unknown, so a unit that gets its
# reset only through such a gate looks reset in the first run but not in the second.
failed=0
for run in plain gates_closed; do
  options=(-nospecify --threads 4 --build-threads 4 --seed 1 --error-exit 1)
  if [ $run = gates_closed ]; then
    options+=(--two-state=0 --two-state-fast --two-state-module "$gate_cell")
  fi
  log=$out/$run.log
  timeout "$limit" poppy sim "${options[@]}" --top $top "${files[@]}" "$bench" > "$log" 2>&1
  status=$?

  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif grep -q -i -E "error|fatal" "$log"; then
    verdict="FAIL (errors in the log)"
  elif ! grep -q "$pass_line.*: PASS" "$log"; then
    verdict="FAIL (no pass line)"
  else
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=1

  echo "four_state $run: $verdict, log $log"
  {
    grep -E " ns: " "$log" | head -n 8
    grep -E "^ERROR|$pass_line" "$log" | head -n 8
  } | sed 's/^/  /'
done

exit $failed
