#!/bin/bash
# Scan shift simulation of the layout netlists
#
# Usage: scripts/scan_shift.sh [SLICE_NETLIST [TOP_NETLIST]]
set -uo pipefail

cd "$(dirname "$0")/.."
slice_netlist=${1:-${SLICE_NETLIST:-build/rob_slice/8_final.v}}
top_netlist=${2:-${TOP_NETLIST:-build/bluegill_rob/8_final.v}}
work=${SCAN_WORK:-build/scan_shift}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Check the inputs and tools
for file in "$slice_netlist" "$top_netlist"; do
  [ -s "$file" ] || fail "no netlist $file"
done
[ -d "$kit" ] || fail "no ASAP7 cell models under \$FLOW_HOME ($kit)"
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work/cells" "$work/netlists"

# Split the kit's gate models into one file a cell for each threshold
# voltage. The kit ships RVT models only, and the other flavours differ in
# name alone.
echo "scan_shift: preparing the kit's gate models"
for file in "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v "$kit"/empty.v; do
  [ -s "$file" ] || fail "missing kit model $file"
  for flavour in R L SL; do
    awk -v flavour="$flavour" -v dir="$work/cells" '
      /^module / {
        name = $2
        sub(/[(;].*/, "", name)
        sub(/_R$/, "_" flavour, name)
        path = dir "/" name ".v"
        print "`timescale 1ns/10ps" > path
        copying = 1
      }
      copying {
        line = $0
        gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line)
        print line > path
      }
      /^endmodule/ && copying {
        copying = 0
        close(path)
      }
    ' "$file" || fail "cannot split $file"
  done
done

# Trace the chains, and cut the netlists to the cells that drive a scan
# input, scan enable or clock pin. The other cells can't change a shift
# while scan_en is high, and leaving them out cuts the run from about 11
# minutes to 2. SCAN_FULL_NETLIST=1 simulates every cell.
python3 scripts/scan_chains.py "$slice_netlist" "$top_netlist" --table "$work/chains.txt" \
  --expect rob_slice=4 --expect bluegill_rob=3 --reduced "$work/netlists"
netlist_status=$?
[ -s "$work/chains.txt" ] || fail "no chain could be traced"
if [ "${SCAN_FULL_NETLIST:-0}" = 1 ]; then
  sim_netlists=("$slice_netlist" "$top_netlist")
else
  sim_netlists=("$work/netlists/rob_slice.v" "$work/netlists/bluegill_rob.v")
fi
chains=$(wc -l < "$work/chains.txt")
msb=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$top_netlist")
[ -n "$msb" ] || fail "$top_netlist has no scan_in bus"

# Build the top with the slice netlist. The project's own flop and
# clock-gate models take the place of the kit's, whose flops race a
# zero-delay clock tree.
echo "scan_shift: compiling ${sim_netlists[*]} with iverilog"
if ! iverilog -g2012 -o "$work/sim" -s scan_shift_tb \
    -DSCAN_WIDTH=$((msb + 1)) \
    -y "$work/cells" -Y .v tb/models/*.sv tb/scan_shift_tb.sv "${sim_netlists[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -i "error" "$work/compile.log" | head -20
  fail "Icarus could not build the netlists (see $work/compile.log)"
fi

# Shift every chain, within 15 minutes
echo "scan_shift: shifting $chains chains"
timeout 900 vvp -n "$work/sim" +chains="$work/chains.txt" > "$work/run.log" 2>&1
sim_status=$?
grep '^scan_shift:' "$work/run.log"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status (see $work/run.log)"

# Require one result a chain, every one a pass
passed=$(grep -c '^scan_shift: PASS chain' "$work/run.log")
failed=$(grep -c '^scan_shift: FAIL' "$work/run.log")
if [ "$passed" -ne "$chains" ] || [ "$failed" -ne 0 ]; then
  fail "$passed of $chains chains passed the shift"
fi
[ $netlist_status -eq 0 ] || fail "the netlists have scan faults, listed above"
echo "scan_shift: PASS $passed chains"
