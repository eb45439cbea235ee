#!/usr/bin/env bash
# Flat block drop at the bumps
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/flat_ir.sh [--bad]
Reads the final layouts of TOP_DIR (build/cpr_top_eco unless given) and LANE_DIR
(build/cpr_lane unless given), the bump map of the block and the power lists of their last
sign-off runs. Those are read from TOP_SIGNOFF, by default the one named after TOP_DIR
(build/signoff/cpr_top_eco), and from LANE_SIGNOFF (build/signoff/cpr_lane unless given).
The bad case is read from TOP_DIR/src/tests/cases."

# read the options
bad=0
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

out=${FLAT_IR_OUT:-build/flat_ir}
[ "$bad" -eq 1 ] && out=${out}_bad
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
time_limit=${FLAT_IR_TIMEOUT:-5400}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}
top_dir=${TOP_DIR:-build/cpr_top_eco}
lane_dir=${LANE_DIR:-build/cpr_lane}
top_signoff=${TOP_SIGNOFF:-build/signoff/$(basename "$top_dir")}
lane_signoff=${LANE_SIGNOFF:-build/signoff/cpr_lane}
echo "flat_ir: lane folder $lane_dir, block folder $top_dir"
echo "flat_ir: lane sign-off $lane_signoff, block sign-off $top_signoff"
case_stem=${SOURCE_DIR:-$top_dir/src}/tests/cases/flat_ir_one_bump

for tool in openroad "$python" timeout /usr/bin/time; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "flat_ir: FAIL, missing tool $tool"
    exit 1
  fi
done

# Check every input before starting
top_def=$top_dir/final.def
lane_def=$lane_dir/final.def
lane_lef=$lane_dir/abstract/cpr_lane.lef
bumps=$top_dir/bumps.toml
top_power=$top_signoff/power/instances.tsv
lane_power=$lane_signoff/power/instances.tsv
top_report=$top_signoff/report.json
lane_report=$lane_signoff/report.json
limits=signoff/cpr_top.limits.toml
missing=0
for file in "$top_def" "$lane_def" "$lane_lef" "$bumps" "$top_power" "$lane_power" \
    "$top_report" "$lane_report" "$limits"; do
  [ -s "$file" ] || { echo "flat_ir: FAIL, missing input $file"; missing=1; }
done
if [ "$bad" -eq 1 ]; then
  for file in "$case_stem.case" "$case_stem.expect"; do
    [ -s "$file" ] || { echo "flat_ir: FAIL, missing case $file"; missing=1; }
  done
fi
[ "$missing" -eq 0 ] || exit 1
rm -rf "$out"
mkdir -p "$out"

# Build the views, the power lists and the sources
# The failing case feeds the flat view from one bump of each net, so the lumped view is
# left out there.
case_argument=()
views=(flat lumped)
if [ "$bad" -eq 1 ]; then
  case_argument=(--case "$case_stem.case")
  views=(flat)
fi
echo "flat_ir: building the views in $out"
start=$SECONDS
if ! "$python" scripts/flat_ir.py prepare --out "$out" --top-def "$top_def" --lane-def "$lane_def" \
    --top-power "$top_power" --lane-power "$lane_power" --top-report "$top_report" \
    --lane-report "$lane_report" --limits "$limits" --bumps "$bumps" "${case_argument[@]}"; then
  echo "flat_ir: FAIL, the views could not be built"
  exit 1
fi
echo "flat_ir: views built in $((SECONDS - start)) s"

# Solve the views side by side
# The solver runs on one thread, so the thread budget is shared between the sessions.
session_threads=$(( threads / ${#views[@]} ))
[ "$session_threads" -lt 1 ] && session_threads=1
for view in "${views[@]}"; do
  echo "flat_ir: solving the $view view, log $out/$view.log"
  (
    FLAT_IR_OUT=$out FLAT_IR_VIEW=$view FLAT_IR_LANE_LEF=$lane_lef THREADS=$session_threads \
      /usr/bin/time -o "$out/$view.time" -f "%e s, %M kB" \
      timeout "$time_limit" openroad -no_init -exit scripts/flat_ir.tcl > "$out/$view.log" 2>&1
    echo $? > "$out/$view.status"
  ) &
done
wait

failed=0
for view in "${views[@]}"; do
  status=$(cat "$out/$view.status" 2>/dev/null || echo missing)
  resources=$(tail -1 "$out/$view.time" 2>/dev/null)
  echo "flat_ir: $view view finished, exit $status, ${resources:-no time record}"
  if [ "$status" != "0" ] || ! grep -q "^flat_ir: $view done" "$out/$view.log"; then
    echo "FAIL flat_ir_session $view: the session did not finish, see $out/$view.log"
    grep -E "ERROR|Error" "$out/$view.log" | head -5
    failed=1
  fi
  grep -E "^flat_ir: " "$out/$view.log"
done

# Judge the drop
report_status=0
if [ "$failed" -eq 0 ]; then
  "$python" scripts/flat_ir.py report --out "$out" --views "${views[@]}" | tee "$out/report.txt"
  report_status=${PIPESTATUS[0]}
fi
[ "$report_status" -eq 0 ] || failed=1

# A bad run passes only when the starved grid is reported
if [ "$bad" -eq 1 ]; then
  missing=""
  while IFS= read -r text; do
    [ -z "$text" ] && continue
    grep -q "^$text" "$out/report.txt" 2>/dev/null || missing="$missing [$text]"
  done < <(grep -v '^#' "$case_stem.expect")
  if [ "$failed" -eq 1 ] && [ -z "$missing" ]; then
    echo "flat_ir: one bump of each net failed as expected"
    exit 0
  fi
  echo "flat_ir: FAIL, the grid fed from one bump of each net was not reported:$missing"
  exit 1
fi
echo "flat_ir: $( [ "$failed" -eq 0 ] && echo PASS || echo FAIL )"
[ "$failed" -eq 0 ]
