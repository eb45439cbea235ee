#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
# usage: scripts/signoff.sh [lane|top]
# "lane" runs the sign-off of the lane (LANE_DIR), which can go on beside the top's flow.
# "top" runs the sign-off of the block (TOP_DIR) with the project's own checks beside it, in
# three queues. With no argument both parts run, the lane first. Each level's configuration
# is named after its folder.
set -uo pipefail
cd "$(dirname "$0")/.."

part=${1:-all}
case "$part" in
  lane|top|all) ;;
  *) echo "usage: scripts/signoff.sh [lane|top]"; exit 2 ;;
esac
out=build/signoff_checks
mkdir -p "$out"
top_dir=${TOP_DIR:-build/cpr_top_eco}
lane_dir=${LANE_DIR:-build/cpr_lane}
top_config=signoff/$(basename "$top_dir").toml
lane_config=signoff/$(basename "$lane_dir").toml
# The flat drop reads the power lists of both sign-off runs, each named after its configuration.
export TOP_DIR=$top_dir LANE_DIR=$lane_dir
export LANE_SIGNOFF=${LANE_SIGNOFF:-build/signoff/$(basename "$lane_dir")}
export TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/$(basename "$top_dir")}
echo "signoff: lane folder $lane_dir ($lane_config), block folder $top_dir ($top_config)"

# run one check, record its result and time
step() {
  local name=$1
  shift
  echo "signoff: $name started"
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "$out/$name.result"
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "$out/$name.result"
    tail -25 "$out/$name.log"
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s, log $out/$name.log"
  fi
}

# run the steps of one queue in order
queue() {
  while [ $# -gt 0 ]; do
    local name=$1
    local command=$2
    shift 2
    eval "step $name $command"
  done
}

names=()
if [ "$part" != top ]; then
  names+=(lane-signoff)
  rm -f "$out/lane-signoff.result"
  step lane-signoff signoff run "$lane_config" -j 4 --record
fi

if [ "$part" != lane ]; then
  # On the final netlists of run top-7 the reset simulation timed out at the scripts'
  # default limit of 60 s a case, which suits their RTL runs in CI, and passed with 900 s.
  export SIM_TIMEOUT=${SIM_TIMEOUT:-900}
  timing_queue=(flat-timing "make -s flat-timing" flat-timing-bad "make -s flat-timing-bad"
    scan-exception "make -s scan-exception" scan-exception-bad "make -s scan-exception-bad"
    targets "make -s targets" targets-bad "make -s targets-bad"
    chain-balance "python3 scripts/chain_balance.py"
    block-model "make -s block-model" block-model-bad "make -s block-model-bad")
  power_queue=(standby-power "make -s standby-power" standby-power-bad "make -s standby-power-bad")
  simulation_queue=(reset-x "scripts/reset_x.sh $top_dir/final.v $lane_dir/final.v"
    reset-x-bad "env SOURCE_DIR=$top_dir/src scripts/reset_x.sh --bad"
    stil "python3 scripts/stil.py" shift-sim "scripts/shift_sim.sh cpr_lane cpr_top" shift-sim-bad "scripts/shift_sim.sh --bad"
    bist-sim "scripts/bist_sim.sh $top_dir/final.v $lane_dir/final.v"
    bist-sim-bad "env SOURCE_DIR=$top_dir/src scripts/bist_sim.sh --bad")
  # The flat drop reads the power that the block's sign-off writes.
  names+=(top-signoff flat-ir flat-ir-bad)
  rm -f "$out/top-signoff.result" "$out/flat-ir.result" "$out/flat-ir-bad.result"
  {
    step top-signoff signoff run "$top_config" -j 8 --record
    step flat-ir make -s flat-ir &
    step flat-ir-bad make -s flat-ir-bad &
    wait
  } &
  pids=($!)
  for queue_name in timing_queue power_queue simulation_queue; do
    declare -n entries=$queue_name
    for ((index = 0; index < ${#entries[@]}; index += 2)); do
      names+=("${entries[index]}")
      rm -f "$out/${entries[index]}.result"
    done
    queue "${entries[@]}" &
    pids+=($!)
    unset -n entries
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
fi

# count the results
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  if [ -f "$out/$name.result" ] && read -r verdict seconds < "$out/$name.result" && [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "signoff: $name $(cat "$out/$name.result" 2>/dev/null || echo 'no result') s"
done
echo "signoff: failed checks: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
