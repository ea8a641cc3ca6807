#!/bin/bash
# Flat timing of the hierarchy
set -uo pipefail

cd "$(dirname "$0")/.."
export FLAT_OUT=build/flat_timing
corners="SS TT FF"
limit=900

# Take other inputs than the final views, for work before sign-off
options="--slice-netlist --slice-spef --top-netlist --top-spef --out --corners"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "flat_timing: FAIL, $1 needs a value"; exit 1; }
  case "$1" in
    --slice-netlist) export FLAT_SLICE_NETLIST=$2 ;;
    --slice-spef) export FLAT_SLICE_SPEF=$2 ;;
    --top-netlist) export FLAT_TOP_NETLIST=$2 ;;
    --top-spef) export FLAT_TOP_SPEF=$2 ;;
    --out) FLAT_OUT=$2 ;;
    --corners) corners=$2 ;;
    *) echo "flat_timing: FAIL, unknown option $1 (options: $options)"; exit 1 ;;
  esac
  shift 2
done

for tool in sta timeout; do
  command -v $tool > /dev/null || { echo "flat_timing: FAIL, $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "flat_timing: FAIL, FLOW_HOME is not set"; exit 1; }
[ -n "${corners// /}" ] || { echo "flat_timing: FAIL, no corner given"; exit 1; }
mkdir -p "$FLAT_OUT"

# Run the corners side by side, one thread each, timing the slice alone
# first in each
declare -A jobs
for corner in $corners; do
  log=$FLAT_OUT/$corner.log
  echo "flat_timing: starting $corner, log in $log"
  (
    rm -f "$FLAT_OUT/$corner/slice_alone.txt"
    FLAT_CORNER=$corner FLAT_SLICE_ALONE=1 timeout $limit sta -no_init -no_splash -threads 1 -exit \
      scripts/flat_timing.tcl > "$FLAT_OUT/$corner.alone.log" 2>&1
    grep -E '^flat_timing: (PASS|FAIL|INFO) ' "$FLAT_OUT/$corner.alone.log"
    FLAT_CORNER=$corner timeout $limit sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      > "$log" 2>&1
  ) &
  jobs[$corner]=$!
done

# Collect the verdicts of every corner
failed=0
for corner in $corners; do
  wait "${jobs[$corner]}"
  status=$?
  log=$FLAT_OUT/$corner.log
  grep -E '^flat_timing: (PASS|FAIL|INFO|FIGURE) ' "$log"
  if [ $status -eq 124 ]; then
    echo "flat_timing: FAIL $corner timed out after $limit s"
    failed=1
  elif [ $status -ne 0 ]; then
    grep -E '^Error' "$log" | head -5
    grep -q "^flat_timing: FAIL $corner " "$log" || echo "flat_timing: FAIL $corner sta stopped with status $status (see $log)"
    failed=1
  elif ! grep -q "^flat_timing: $corner .* done, 0 failed" "$log"; then
    echo "flat_timing: FAIL $corner ended without its summary (see $log)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
