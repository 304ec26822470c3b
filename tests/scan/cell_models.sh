#!/bin/bash
# Kit cell models for the LVT and SLVT netlist
set -euo pipefail

# The kit ships its behavioural models under the RVT names only, so each flavour gets a renamed copy.
# Every flop also gets 10 ps from clock to QN, so that a clock path through gates or buffers, which
# has zero delay here, cannot let a flop sample the value that its neighbour takes at the same edge.
out_dir=$1
kit_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"
for flavour in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
      -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
      "$kit_dir"/asap7sc7p5t_*.v > "$out_dir/cells_${flavour}.v"
done
echo "cell models for LVT and SLVT in $out_dir"
