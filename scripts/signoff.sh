#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_checks
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one check and count it
step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$out/$name.log"
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$out/$name.log"
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s, log $out/$name.log"
  fi
}

# every check of both levels, the lane first
step lane-signoff signoff run signoff/cpr_lane.toml
step top-signoff signoff run signoff/cpr_top.toml

# scan, reset and BIST on the final netlists
# On the final netlists of run top-7 the reset simulation timed out at the scripts'
# default limit of 60 s a case, which suits their RTL runs in CI, and passed with
# 900 s (175 s for the whole script, compilation included).
export SIM_TIMEOUT=${SIM_TIMEOUT:-900}
step shift-sim scripts/shift_sim.sh cpr_lane cpr_top
step chain-balance python3 scripts/chain_balance.py
step reset-x scripts/reset_x.sh build/cpr_top/final.v build/cpr_lane/final.v
step bist-sim scripts/bist_sim.sh build/cpr_top/final.v build/cpr_lane/final.v

# flat timing, scan enables, targets and standby power on the routed levels
step flat-timing make -s flat-timing
step scan-exception make -s scan-exception
step targets make -s targets
step standby-power make -s standby-power

# each own check on its bad input
step shift-sim-bad scripts/shift_sim.sh --bad
step reset-x-bad scripts/reset_x.sh --bad
step bist-sim-bad scripts/bist_sim.sh --bad
step flat-timing-bad make -s flat-timing-bad
step scan-exception-bad make -s scan-exception-bad
step targets-bad make -s targets-bad
step standby-power-bad make -s standby-power-bad

echo "signoff: failed checks: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
