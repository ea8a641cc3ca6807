#!/bin/bash
# Bench traces checked by the Python reference model
set -uo pipefail

cd "$(dirname "$0")/.."
work=${REFCHECK_WORK:-build/refcheck}
jobs=${REFCHECK_JOBS:-3}
tests="${*:-wait latency reference protocol conflict ecc}"
mkdir -p "$work"

# Build the bench on the RTL as it stands
echo "refcheck: building the bench with Verilator"
sources=(rtl/rob_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rob_pkg.sv ] || sources+=("$file")
done
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bluegill_rob_tb -Mdir "$work/obj" -o bench "${sources[@]}" tb/models/*.sv \
    tb/rob_ref_pkg.sv tb/bluegill_rob_tb.sv > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  echo "refcheck: FAIL, the bench did not build (see $work/build.log)"
  exit 1
fi

# Run each test with its trace and replay it through the model
failed=0
for test in $tests; do
  echo "refcheck: running +test=$test +trace"
  "$work/obj/bench" +test=$test +trace +period_ns=1.176 > "$work/$test.log" 2>&1
  if ! grep -qx "BENCH PASS" "$work/$test.log"; then
    echo "refcheck: FAIL, the bench run $test did not pass"
    failed=1
    continue
  fi
  grep "^TR " "$work/$test.log" > "$work/$test.trace"
  python3 model/rob_ref.py "$work/$test.trace" > "$work/$test.check" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "refcheck: $test: $(tail -1 "$work/$test.check")"
  elif [ $status -eq 1 ]; then
    tail -5 "$work/$test.check"
    echo "refcheck: FAIL, the model disagrees with the $test trace"
    failed=1
  else
    tail -5 "$work/$test.check"
    echo "refcheck: FAIL, the model could not check the $test trace (exit $status)"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "refcheck: PASS" || { echo "refcheck: FAIL"; exit 1; }
