#!/bin/bash
# Four-state simulation of the RTL through reset
set -euo pipefail

work=${PNC_OUT:-build/pnc}/xcheck
here=$(dirname "$0")
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Build the RTL with the kit's clock gate and the macro models
# Icarus cannot parse the edge-sensitive path in the kit's SRAM model, so its specify block is left out.
"$here/cell_models.sh" "$work"
ram_model=$work/fakeram7_256x256.v
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$ram_model"
echo "xcheck: compiling the RTL of design.json"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$here/xcheck_tb.sv" $rtl_files \
    views/fakeram7_128x64.v "$ram_model" "$work/cells_L.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  echo "xcheck: FAIL, the RTL does not compile"
  exit 1
fi

# Run through reset, idle and traffic
start=$(date +%s)
status=0
vvp -n "$work/xcheck.vvp" "$@" > "$work/xcheck.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$work/xcheck.log"
echo "xcheck: simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && grep -q "^xcheck: PASS" "$work/xcheck.log"
