#!/usr/bin/env bash
# Flat block timing
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--bad] [TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF]
       scripts/flat_timing.sh [--bad] --estimate TOP_DB LANE_DB
SPEF paths name their corner as {corner}, for example build/cpr_top_eco/final_{corner}.spef.
The inputs default to TOP_DIR (build/cpr_top_eco unless given) and LANE_DIR (build/cpr_lane
unless given), and the bad case is read from TOP_DIR/src/tests/cases."

# read the options
estimate=0
bad=0
arguments=()
for argument in "$@"; do
  case "$argument" in
    --estimate) estimate=1 ;;
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) arguments+=("$argument") ;;
  esac
done

top_dir=${TOP_DIR:-build/cpr_top_eco}
lane_dir=${LANE_DIR:-build/cpr_lane}
echo "flat_timing: lane folder $lane_dir, block folder $top_dir"
cases=${SOURCE_DIR:-$top_dir/src}/tests/cases
out=${FLAT_OUT:-build/flat_timing}
[ "$bad" -eq 1 ] && out=$out/bad
threads=${THREADS:-4}
jobs_max=${JOBS:-4}
time_limit=${FLAT_TIMEOUT:-1800}
[ "$threads" -gt 4 ] && threads=4
[ "$jobs_max" -gt 4 ] && jobs_max=4
modes=(func shift capture mbist)
corners=(slow fast)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in sta openroad timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "flat_timing: FAIL, missing tool $tool"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Choose the inputs
if [ "$estimate" -eq 1 ]; then
  if [ ${#arguments[@]} -ne 2 ]; then
    echo "$usage"
    exit 2
  fi
  for level in cpr_top cpr_lane; do
    if [ "$level" = cpr_top ]; then
      database=${arguments[0]}
      folder=$top_dir
    else
      database=${arguments[1]}
      folder=$lane_dir
    fi
    if [ ! -s "$database" ]; then
      echo "flat_timing: FAIL, missing database $database"
      exit 1
    fi
    echo "flat_timing: writing the $level netlist and estimated parasitics from $database"
    if ! LEVEL=$level BUILD_DIR=$folder THREADS=$threads ESTIMATE_DB=$database \
        ESTIMATE_PREFIX=$out/$level openroad -no_init -exit scripts/estimate_inputs.tcl \
        > "$out/estimate_$level.log" 2>&1; then
      tail -20 "$out/estimate_$level.log"
      echo "flat_timing: FAIL, could not write the $level inputs"
      exit 1
    fi
  done
  top_netlist=$out/cpr_top.v
  lane_netlist=$out/cpr_lane.v
  top_spef="$out/cpr_top_{corner}.spef"
  lane_spef="$out/cpr_lane_{corner}.spef"
  parasitics="estimated from placement"
elif [ ${#arguments[@]} -eq 4 ]; then
  top_netlist=${arguments[0]}
  lane_netlist=${arguments[1]}
  top_spef=${arguments[2]}
  lane_spef=${arguments[3]}
  parasitics="extracted"
elif [ ${#arguments[@]} -eq 0 ]; then
  top_netlist=$top_dir/final.v
  lane_netlist=$lane_dir/final.v
  top_spef="$top_dir/final_{corner}.spef"
  lane_spef="$lane_dir/final_{corner}.spef"
  parasitics="extracted"
else
  echo "$usage"
  exit 2
fi

# check every input before starting
missing=0
for file in "$top_netlist" "$lane_netlist"; do
  [ -s "$file" ] || { echo "flat_timing: FAIL, missing netlist $file"; missing=1; }
done
for corner in "${corners[@]}"; do
  for pattern in "$top_spef" "$lane_spef"; do
    file=${pattern//\{corner\}/$corner}
    [ -s "$file" ] || { echo "flat_timing: FAIL, missing parasitics $file"; missing=1; }
  done
done
if [ "$bad" -eq 1 ]; then
  for file in "$cases/flat_timing_slow_lane.awk" "$cases/flat_timing_slow_lane.expect"; do
    [ -s "$file" ] || { echo "flat_timing: FAIL, missing case $file"; missing=1; }
  done
fi
[ "$missing" -eq 0 ] || exit 1

# Slow the lanes down for the failing case
if [ "$bad" -eq 1 ]; then
  for corner in "${corners[@]}"; do
    awk -f "$cases/flat_timing_slow_lane.awk" "${lane_spef//\{corner\}/$corner}" > "$out/bad_lane_$corner.spef"
  done
  lane_spef="$out/bad_lane_{corner}.spef"
  echo "flat_timing: lane parasitics damaged by $cases/flat_timing_slow_lane.awk"
fi
echo "flat_timing: top $top_netlist, lane $lane_netlist, parasitics $parasitics"
echo "flat_timing: top $top_spef, lanes $lane_spef"

# Run one session of a mode and a corner
run_session() {
  local mode=$1 corner=$2
  local reports=$out/${mode}_${corner}
  mkdir -p "$reports"
  local start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
    FLAT_TOP_SPEF=${top_spef//\{corner\}/$corner} FLAT_LANE_SPEF=${lane_spef//\{corner\}/$corner} \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
    > "$reports/session.log" 2>&1
  local status=$?
  echo "$status" > "$reports/session.status"
  echo "flat_timing: $mode $corner finished in $((SECONDS - start)) s, exit $status"
}

echo "flat_timing: ${#modes[@]} modes at ${#corners[@]} corners, $jobs_max sessions at a time, $threads threads each"
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
      wait -n
    done
    echo "flat_timing: starting $mode $corner"
    run_session "$mode" "$corner" &
  done
done
wait

# Collect the result lines
failed=0
passed=0
echo
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    reports=$out/${mode}_${corner}
    status=$(cat "$reports/session.status" 2>/dev/null || echo missing)
    grep -E "^(PASS|FAIL) " "$reports/session.log"
    passed=$((passed + $(grep -c "^PASS " "$reports/session.log")))
    failed=$((failed + $(grep -c "^FAIL " "$reports/session.log")))
    if [ "$status" != "0" ] || ! grep -q "^flat_timing: $mode $corner done" "$reports/session.log"; then
      echo "FAIL flat_session $mode $corner: the session did not finish (exit $status), see $reports/session.log"
      grep -E "Error" "$reports/session.log" | head -5
      failed=$((failed + 1))
    fi
  done
done

echo
echo "flat_timing: parasitics $parasitics, $passed passed, $failed failed"

# A bad run passes only when the slowed lanes are reported
if [ "$bad" -eq 1 ]; then
  missing=""
  while IFS= read -r text; do
    [ -z "$text" ] && continue
    grep -q -h "^$text" "$out"/*/session.log || missing="$missing [$text]"
  done < <(grep -v '^#' "$cases/flat_timing_slow_lane.expect")
  if [ "$failed" -gt 0 ] && [ -z "$missing" ]; then
    echo "flat_timing: the slowed lanes failed as expected"
    exit 0
  fi
  echo "flat_timing: FAIL, the slowed lanes were not reported:$missing"
  exit 1
fi
[ "$failed" -eq 0 ]
