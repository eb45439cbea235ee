#!/usr/bin/env bash
# Scan enables held by each mode
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_exception.sh [--bad] [TOP_NETLIST LANE_NETLIST]
TOP_NETLIST is TOP_DIR/final.v (build/cpr_top_eco unless given) and LANE_NETLIST is
LANE_DIR/final.v (build/cpr_lane unless given) by default. The bad cases, each a
scan_exception_NAME.awk with its .expect, are read from TOP_DIR/src/tests/cases."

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
  lane_netlist=${LANE_DIR:-build/cpr_lane}/final.v
else
  echo "$usage"
  exit 2
fi

echo "scan_exception: lane folder ${LANE_DIR:-build/cpr_lane}, block folder ${TOP_DIR:-build/cpr_top_eco}"
cases=${SOURCE_DIR:-${TOP_DIR:-build/cpr_top_eco}/src}/tests/cases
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
for file in "$top_netlist" "$lane_netlist" constraints/cpr_top.sdc scripts/flat_design.tcl scripts/spare_cells.tcl; do
  [ -s "$file" ] || { echo "scan_exception: FAIL, missing $file"; missing=1; }
done
[ -d "$liberty" ] || { echo "scan_exception: FAIL, missing Liberty folder $liberty"; missing=1; }

# Find the bad cases
bad_cases=()
if [ "$bad" -eq 1 ]; then
  shopt -s nullglob
  for file in "$cases"/scan_exception_*.expect; do
    bad_cases+=("$(basename "$file" .expect)")
    [ -s "${file%.expect}.awk" ] || { echo "scan_exception: FAIL, missing case ${file%.expect}.awk"; missing=1; }
  done
  shopt -u nullglob
  if [ ${#bad_cases[@]} -eq 0 ]; then
    echo "scan_exception: FAIL, no case $cases/scan_exception_*.expect"
    missing=1
  fi
fi
[ "$missing" -eq 0 ] || exit 1
rm -rf "$out"
mkdir -p "$out"

# Run the session of one mode: mode, top netlist, folder
# Each mode has its own session, because read_sdc adds to the constraints already read.
run_session() {
  local mode=$1 netlist=$2 folder=$3
  local start=$SECONDS
  SCAN_MODE=$mode SCAN_TOP_NETLIST=$netlist SCAN_LANE_NETLIST=$lane_netlist SCAN_LIBERTY=$liberty \
    timeout "$time_limit" sta -no_init -no_splash -threads 1 -exit scripts/scan_exception.tcl \
    > "$folder/$mode.log" 2>&1
  local status=$?
  echo "$status" > "$folder/$mode.status"
  echo "scan_exception: $mode finished in $((SECONDS - start)) s, exit $status"
}

# Check every mode on one top netlist: netlist, folder
# The counts are left in passed, failed and unfinished.
check_modes() {
  local netlist=$1 folder=$2
  echo "scan_exception: top $netlist, lane $lane_netlist, Liberty SS with $liberty"
  echo "scan_exception: ${#modes[@]} modes, $jobs_max sessions at a time"
  for mode in "${modes[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
      wait -n
    done
    echo "scan_exception: starting $mode"
    run_session "$mode" "$netlist" "$folder" &
  done
  wait

  passed=0
  failed=0
  unfinished=0
  echo
  grep -h -E "^scan_exception: [0-9]+ (spare cells|scan flops)" "$folder/${modes[0]}.log"
  for mode in "${modes[@]}"; do
    status=$(cat "$folder/$mode.status" 2>/dev/null || echo missing)
    grep -E "^(PASS|FAIL) " "$folder/$mode.log"
    passed=$((passed + $(grep -c "^PASS " "$folder/$mode.log")))
    failed=$((failed + $(grep -c "^FAIL " "$folder/$mode.log")))
    if [ "$status" != "0" ] || ! grep -q "^scan_exception: $mode done" "$folder/$mode.log"; then
      echo "FAIL scan_session $mode: the session did not finish (exit $status), see $folder/$mode.log"
      grep -E "Error|FAIL," "$folder/$mode.log" | head -5
      failed=$((failed + 1))
      unfinished=$((unfinished + 1))
    fi
  done
  echo
  echo "scan_exception: $passed passed, $failed failed"
}

if [ "$bad" -eq 0 ]; then
  check_modes "$top_netlist" "$out"
  [ "$failed" -eq 0 ]
  exit
fi

# Each bad case damages a copy of the top netlist with its awk script, which must report
# exactly one change. The case passes only when its expected lines, and nothing else, fail.
cases_passed=0
cases_failed=0
for name in "${bad_cases[@]}"; do
  folder=$out/$name
  mkdir -p "$folder"
  echo "scan_exception: case $name"
  if ! awk -f "$cases/$name.awk" "$top_netlist" > "$folder/cpr_top.v" 2> "$folder/case.log" \
      || ! grep -q -E ": 1(,|$)" "$folder/case.log"; then
    cat "$folder/case.log"
    echo "scan_exception: FAIL, $cases/$name.awk did not make exactly one change"
    cases_failed=$((cases_failed + 1))
    continue
  fi
  echo "scan_exception: top netlist damaged by $cases/$name.awk ($(cat "$folder/case.log"))"
  check_modes "$folder/cpr_top.v" "$folder"

  patterns=$folder/expected_patterns
  grep -v '^#' "$cases/$name.expect" | sed '/^$/d' > "$patterns"
  missing=""
  while IFS= read -r pattern; do
    grep -q -h -E "^$pattern" "$folder"/*.log || missing="$missing [$pattern]"
  done < "$patterns"
  others=$(cat "$folder"/*.log | grep "^FAIL " | grep -c -v -E -f "$patterns")
  if [ -z "$missing" ] && [ "$others" -eq 0 ] && [ "$unfinished" -eq 0 ] && [ "$failed" -gt 0 ]; then
    echo "scan_exception: $name failed as expected"
    cases_passed=$((cases_passed + 1))
  else
    echo "scan_exception: FAIL, $name was not reported alone (missing:${missing:- none}, $others other failures, $unfinished sessions unfinished)"
    cases_failed=$((cases_failed + 1))
  fi
done
echo "scan_exception: bad cases, $cases_passed failed as expected, $cases_failed not"
[ "$cases_failed" -eq 0 ]
