#!/usr/bin/env bash
# Directed tests in Poppy: tools/directed.sh DESIGN_FILE... (the RTL with its macro and cell models)

set -u

bench=tests/directed/directed_tb.sv
top=directed_tb
data=tests/directed
out=${DIRECTED_OUT:-build/directed/rtl}
limit=${DIRECTED_TIMEOUT:-300}
tests=(${DIRECTED_TESTS:-held_header held_config reset_sweep flagged_step flagged_amplitude})

# inputs
if [ $# -eq 0 ]; then
  echo "directed: no design files given" >&2
  exit 2
fi
if [ ${#tests[@]} -eq 0 ]; then
  echo "directed: no tests given" >&2
  exit 2
fi
missing=0
for file in "$@" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "directed: missing file $file" >&2
    missing=1
  fi
done
for test in "${tests[@]}"; do
  for file in "$data/$test.in.hex" "$data/$test.out.hex"; do
    if [ ! -f "$file" ]; then
      echo "directed: missing file $file" >&2
      missing=1
    fi
  done
done
if ! command -v poppy > /dev/null; then
  echo "directed: poppy not found" >&2
  missing=1
fi
if ! [[ $limit =~ ^[1-9][0-9]*$ ]]; then
  echo "directed: time limit '$limit' is not a whole number of seconds" >&2
  missing=1
fi
[ $missing -eq 0 ] || exit 2
mkdir -p "$out" || exit 2

# one run a test
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$SECONDS
  timeout "$limit" poppy sim --threads 4 --build-threads 4 --seed 1 --error-exit 1 --timescale 1ns/1ps \
    --top $top "$@" "$bench" +test="$test" +cases="$data" > "$log" 2>&1
  status=$?

  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif grep -q -i -E "error|fatal" "$log"; then
    verdict="FAIL (errors in the log)"
  elif ! grep -q "^DIRECTED $test: PASS" "$log"; then
    verdict="FAIL (no pass line)"
  else
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || failed=1

  echo "directed $test: $verdict in $((SECONDS - start)) s, log $log"
  grep -i -E "^FAIL|error|^step |^DIRECTED" "$log" | head -n 30 | sed 's/^/  /'
done

exit $failed
