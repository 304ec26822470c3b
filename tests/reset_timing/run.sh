#!/bin/bash
# Reset assertion timing on a synthesized netlist
set -uo pipefail

netlist=${1:-}
work=${2:-build/reset_timing/base}
here=$(dirname "$0")
seeds=${RESET_TIMING_SEEDS:-1 2 3}
step=${RESET_TIMING_STEP:-30}
jobs=${RESET_TIMING_JOBS:-4}
limit=${RESET_TIMING_LIMIT:-900}
modes="core_read core_write axi_tag axi_window axi_status"

# A run that cannot give its result fails with status 2, a failed check with status 1
broken() {
  echo "reset-timing: FAIL, $1"
  exit 2
}

for tool in iverilog vvp python3 timeout awk; do
  command -v "$tool" > /dev/null || broken "$tool is missing"
done
[ -n "${FLOW_HOME:-}" ] || broken "FLOW_HOME is not set"
[ -n "$netlist" ] && [ -f "$netlist" ] || broken "the netlist ${netlist:-(none given)} is missing"
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.status

# Kit cells, each flop and latch starting at zero
# Registers without a reset (the request address, data and direction, the response word) would
# otherwise stay unknown, and the synthesized decode, unlike the RTL, lets that unknown into the
# response toggle when the handshake leaves reset.
"$here/../scan/cell_models.sh" "$work" > /dev/null || broken "no cell models"
for flavour in L SL; do
  awk '/^\treg q;$/ { state = 1 } /^\ttable$/ && state { print "\tinitial q = 1'"'"'b0;"; state = 0 } { print }' \
    "$work/cells_$flavour.v" > "$work/cells_$flavour.tmp" && mv "$work/cells_$flavour.tmp" "$work/cells_$flavour.v"
  grep -q "initial q = 1'b0;" "$work/cells_$flavour.v" || broken "the cell models have no flop state to set"
done
ram_model=$work/fakeram7_256x256.v
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v" > "$ram_model"
models="$work/cells_L.v $work/cells_SL.v $ram_model views/fakeram7_128x64.v"

# Own wire and delay for every load pin of the synchronized resets
echo "reset-timing: giving each reset load of $netlist its own delay"
python3 "$here/reset_arrival.py" rewrite "$netlist" "$work/netlist.v" "$work/loads.txt" --models $models ||
  broken "the netlist cannot be rewritten"

echo "reset-timing: compiling"
start=$(date +%s)
if ! iverilog -g2012 -o "$work/reset_timing.vvp" -s reset_timing_tb "$here/reset_timing_tb.sv" "$work/netlist.v" \
    $models > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  broken "the bench or the netlist does not compile"
fi
echo "reset-timing: compiled in $(( $(date +%s) - start )) s"

# Delays per seed
# Even seeds put each load at one end of the range, which makes the widest skews between the
# branches of a reset frequent; odd seeds draw uniformly. Each seed starts its sweep a fraction of
# a step later, so that together they cover the offsets more finely.
seed_count=$(echo $seeds | wc -w)
index=0
runs=()
for seed in $seeds; do
  draw=""
  [ $(( seed % 2 )) -eq 0 ] && draw=--extremes
  python3 "$here/reset_arrival.py" delays "$work/loads.txt" "$work/delays_$seed.hex" --seed "$seed" $draw ||
    broken "no delays for seed $seed"
  first=$(awk -v index_=$index -v step=$step -v count=$seed_count 'BEGIN { printf "%.1f", index_ * step / count }')
  for mode in $modes; do
    runs+=("$seed $mode $first")
  done
  index=$(( index + 1 ))
done

# Simulate the runs, a few at a time
echo "reset-timing: ${#runs[@]} runs of sweeps over 4 aclk cycles in steps of $step ps, $jobs at a time"
start=$(date +%s)
simulate() {
  local seed=$1 mode=$2 first=$3
  local log=$work/seed${seed}_$mode.log
  : > "$log"
  timeout "$limit" vvp -n "$work/reset_timing.vvp" +reset_delays="$work/delays_$seed.hex" +mode="$mode" \
    +label="seed$seed" +first="$first" +step="$step" > "$log" 2>&1 &
  local pid=$!
  tail -n +1 --pid=$pid -f "$log" 2> /dev/null | grep --line-buffered "^reset-timing:"
  wait $pid
  echo $? > "$work/seed${seed}_$mode.status"
}
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  simulate $run &
done
wait
echo "reset-timing: simulated in $(( $(date +%s) - start )) s"

# Collect the results of every run
trials=0
failed=0
problems=()
failing=()
for run in "${runs[@]}"; do
  read -r seed mode first <<< "$run"
  log=$work/seed${seed}_$mode.log
  status=$(cat "$work/seed${seed}_$mode.status" 2> /dev/null || echo none)
  summary=$(grep "^reset-timing: seed$seed $mode: [0-9]* trials, .* [0-9]* failed, [0-9]* unknown outputs$" "$log")
  verdict=$(grep -o "^reset-timing: seed$seed $mode \(PASS\|FAIL\)$" "$log" | awk '{ print $4 }')
  if [ "$status" = 124 ]; then
    problems+=("seed $seed $mode timed out after $limit s")
  elif [ "$status" != 0 ] || [ -z "$summary" ] || [ -z "$verdict" ]; then
    problems+=("seed $seed $mode gave no result (status $status)")
  else
    count=$(echo "$summary" | awk '{ print $4 }')
    failures=$(echo "$summary" | sed 's/.* \([0-9]*\) failed,.*/\1/')
    trials=$(( trials + count ))
    failed=$(( failed + failures ))
    if [ "$verdict" = FAIL ] || [ "$failures" -ne 0 ]; then
      failing+=("seed$seed/$mode")
    elif [ "$count" -eq 0 ]; then
      problems+=("seed $seed $mode ran no trials")
    fi
  fi
done

if [ ${#problems[@]} -ne 0 ]; then
  printf 'reset-timing: %s\n' "${problems[@]}"
  echo "reset-timing: FAIL, ${#problems[@]} of ${#runs[@]} runs gave no result"
  exit 2
fi
if [ ${#failing[@]} -ne 0 ]; then
  echo "reset-timing: FAIL, $failed of $trials trials failed, in ${failing[*]}"
  exit 1
fi
echo "reset-timing: PASS, $trials trials in ${#runs[@]} runs, none failed"
