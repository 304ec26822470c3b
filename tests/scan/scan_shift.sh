#!/bin/bash
# Scan shift simulation of the stitched netlist
set -euo pipefail

netlist=${1:-build/pnc/4_stitch.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=$(dirname "$netlist")/scan_sim
here=$(dirname "$0")
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan: FAIL, $file is missing"; exit 1; }
done

# Build the netlist with the kit's cells and empty macros
"$here/cell_models.sh" "$work"
echo "scan: compiling $netlist"
start=$(date +%s)
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$here/scan_shift_tb.sv" "$netlist" \
    "$here/macro_stubs.v" "$work/cells_L.v" "$work/cells_SL.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  echo "scan: FAIL, the netlist does not compile"
  exit 1
fi
echo "scan: compiled in $(( $(date +%s) - start )) s"

# Shift through every chain
start=$(date +%s)
status=0
vvp -n "$work/scan_shift.vvp" +chains="$chains" > "$work/shift.log" 2>&1 || status=$?
cat "$work/shift.log"
echo "scan: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && grep -q "^scan: PASS" "$work/shift.log"
