#!/usr/bin/env bash
# Scan enables held by each mode
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_exception.sh [--bad] [TOP_NETLIST LANE_NETLIST]
TOP_NETLIST is TOP_DIR/final.v (build/cpr_top_eco unless given) by default, and the bad
case is read from TOP_DIR/src/tests/cases."

# read the options
bad=0
arguments=()
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) arguments+=("$argument") ;;
  esac
done
if [ ${#arguments[@]} -eq 2 ]; then
  top_netlist=${arguments[0]}
  lane_netlist=${arguments[1]}
elif [ ${#arguments[@]} -eq 0 ]; then
  top_netlist=${TOP_DIR:-build/cpr_top_eco}/final.v
  lane_netlist=build/cpr_lane/final.v
else
  echo "$usage"
  exit 2
fi

bad_case=${SOURCE_DIR:-${TOP_DIR:-build/cpr_top_eco}/src}/tests/cases/scan_exception_bad_enable
out=${SCAN_EXCEPTION_OUT:-build/scan_exception}
[ "$bad" -eq 1 ] && out=$out/bad
jobs_max=${JOBS:-4}
[ "$jobs_max" -gt 4 ] && jobs_max=4
time_limit=${SCAN_EXCEPTION_TIMEOUT:-1200}
modes=(func shift capture mbist)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# The flow writes its sequential Liberty beside the levels' folders.
liberty=$(dirname "$(dirname "$top_netlist")")/liberty

for tool in sta timeout awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "scan_exception: FAIL, missing tool $tool"
    exit 1
  fi
done
missing=0
for file in "$top_netlist" "$lane_netlist" constraints/cpr_top.sdc scripts/flat_design.tcl; do
  [ -s "$file" ] || { echo "scan_exception: FAIL, missing $file"; missing=1; }
done
[ -d "$liberty" ] || { echo "scan_exception: FAIL, missing Liberty folder $liberty"; missing=1; }
if [ "$bad" -eq 1 ]; then
  for file in "$bad_case.awk" "$bad_case.expect"; do
    [ -s "$file" ] || { echo "scan_exception: FAIL, missing case $file"; missing=1; }
  done
fi
[ "$missing" -eq 0 ] || exit 1
rm -rf "$out"
mkdir -p "$out"

# Tie one scan flop's enable high for the failing case
if [ "$bad" -eq 1 ]; then
  if ! awk -f "$bad_case.awk" "$top_netlist" > "$out/cpr_top.v" 2> "$out/case.log" \
      || ! grep -q "^scan enables tied high: 1$" "$out/case.log"; then
    cat "$out/case.log"
    echo "scan_exception: FAIL, $bad_case.awk did not tie exactly one enable"
    exit 1
  fi
  top_netlist=$out/cpr_top.v
  echo "scan_exception: top netlist damaged by $bad_case.awk"
fi
echo "scan_exception: top $top_netlist, lane $lane_netlist, Liberty SS with $liberty"

# Run the session of one mode
# Each mode has its own session, because read_sdc adds to the constraints already read.
run_session() {
  local mode=$1
  local start=$SECONDS
  SCAN_MODE=$mode SCAN_TOP_NETLIST=$top_netlist SCAN_LANE_NETLIST=$lane_netlist SCAN_LIBERTY=$liberty \
    timeout "$time_limit" sta -no_init -no_splash -threads 1 -exit scripts/scan_exception.tcl \
    > "$out/$mode.log" 2>&1
  local status=$?
  echo "$status" > "$out/$mode.status"
  echo "scan_exception: $mode finished in $((SECONDS - start)) s, exit $status"
}

echo "scan_exception: ${#modes[@]} modes, $jobs_max sessions at a time"
for mode in "${modes[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  echo "scan_exception: starting $mode"
  run_session "$mode" &
done
wait

# Collect the result lines
passed=0
failed=0
unfinished=0
echo
for mode in "${modes[@]}"; do
  status=$(cat "$out/$mode.status" 2>/dev/null || echo missing)
  grep -E "^(PASS|FAIL) " "$out/$mode.log"
  passed=$((passed + $(grep -c "^PASS " "$out/$mode.log")))
  failed=$((failed + $(grep -c "^FAIL " "$out/$mode.log")))
  if [ "$status" != "0" ] || ! grep -q "^scan_exception: $mode done" "$out/$mode.log"; then
    echo "FAIL scan_session $mode: the session did not finish (exit $status), see $out/$mode.log"
    grep -E "Error|FAIL," "$out/$mode.log" | head -5
    failed=$((failed + 1))
    unfinished=$((unfinished + 1))
  fi
done

echo
echo "scan_exception: $passed passed, $failed failed"

# A bad run passes only when the tied enable, and nothing else, is reported
if [ "$bad" -eq 1 ]; then
  patterns=$out/expected_patterns
  grep -v '^#' "$bad_case.expect" | sed '/^$/d' > "$patterns"
  missing=""
  while IFS= read -r pattern; do
    grep -q -h -E "^$pattern" "$out"/*.log || missing="$missing [$pattern]"
  done < "$patterns"
  others=$(cat "$out"/*.log | grep "^FAIL " | grep -c -v -E -f "$patterns")
  if [ -z "$missing" ] && [ "$others" -eq 0 ] && [ "$unfinished" -eq 0 ] && [ "$failed" -gt 0 ]; then
    echo "scan_exception: the tied enable failed as expected"
    exit 0
  fi
  echo "scan_exception: FAIL, the tied enable was not reported alone (missing:${missing:- none}, $others other failures, $unfinished sessions unfinished)"
  exit 1
fi
[ "$failed" -eq 0 ]
