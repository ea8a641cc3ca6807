#!/bin/bash
# Bench at one conflict-buffer size
set -uo pipefail

cd "$(dirname "$0")/.."
entries=${1:-}
minimum=${2:-}

# Check the arguments
if ! [[ "$entries" =~ ^[0-9]+$ && "$minimum" =~ ^[0-9]*$ ]]; then
  echo "entries: FAIL, usage: scripts/entries.sh ENTRIES [MINIMUM]"
  exit 1
fi
if [ "$entries" -lt 2 ] || [ "$entries" -gt 6 ]; then
  echo "entries: FAIL, $entries entries is outside the accepted 2 to 6"
  exit 1
fi
name=entries$entries
work=build/$name

echo "$name: copying rtl/ to $work/rtl"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

echo "$name: setting CB_ENTRIES to $entries"
sed -i -E "s/^( *localparam int CB_ENTRIES = )[0-9]+;/\1$entries;/" "$work/rtl/rob_pkg.sv"
if [ "$(grep -c "^ *localparam int CB_ENTRIES = $entries;\$" "$work/rtl/rob_pkg.sv")" -ne 1 ]; then
  echo "$name: FAIL, no single CB_ENTRIES setting in rob_pkg.sv"
  exit 1
fi

# List the bench tests from the test selection of the testbench
tests=$(sed -n -E 's/^ *"([a-z0-9_]+)": test_[a-z0-9_]+\(\);$/\1/p' tb/bluegill_rob_tb.sv)
if ! grep -qx workload <<< "$tests"; then
  echo "$name: FAIL, no workload among the tests of tb/bluegill_rob_tb.sv"
  exit 1
fi
echo "$name: tests $(echo $tests)"

# Put the package first, then the other sources of the top
sources=("$work/rtl/rob_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/rob_pkg.sv" ] || sources+=("$file")
done

echo "$name: building the bench with Verilator"
start=$SECONDS
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module bluegill_rob_tb -Mdir "$work/obj" -o bench "${sources[@]}" tb/models/*.sv \
    tb/rob_ref_pkg.sv tb/bluegill_rob_tb.sv > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  echo "$name: FAIL, the bench did not build (see $work/build.log)"
  exit 1
fi
echo "$name: built in $((SECONDS - start)) s"

# Run every test as a copy, which skips the delivered build's identifier and
# size. A run that hangs past the limit fails.
failed=0
for test in $tests; do
  start=$SECONDS
  timeout 300 "$work/obj/bench" +test=$test +entries_copy +period_ns=1.176 > "$work/$test.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$work/$test.log"; then
    echo "$name: $test passed in $((SECONDS - start)) s"
  else
    grep -E "^ERROR|^BENCH" "$work/$test.log" | head -5
    echo "$name: FAIL, $test did not pass (exit $status, see $work/$test.log)"
    failed=1
  fi
done

# Hold the workload figure to the minimum
figure=$(sed -n 's/^FIGURE releases_per_kcycle \([0-9][0-9]*\)$/\1/p' "$work/workload.log" | tail -1)
if [ -z "$figure" ]; then
  echo "$name: FAIL, the workload printed no figure"
  exit 1
fi
if [ -n "$minimum" ] && [ "$figure" -lt "$minimum" ]; then
  echo "$name: FAIL, $figure releases per 1000 cycles with $entries entries, below $minimum"
  failed=1
elif [ -n "$minimum" ]; then
  echo "$name: $figure releases per 1000 cycles with $entries entries (at least $minimum)"
else
  echo "$name: $figure releases per 1000 cycles with $entries entries"
fi

if [ $failed -ne 0 ]; then
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS"
