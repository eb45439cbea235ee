#!/usr/bin/env bash
# Block model by use
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/block_model_check.sh [--bad] [MODEL_DIR]
MODEL_DIR holds cpr_top_{slow,typical,fast}.lib, build/views/cpr_top unless given. The block
is read from TOP_DIR (build/cpr_top_eco unless given), the lane's timing views from
LANE_DIR/abstract (build/cpr_lane unless given), and the bad case from TOP_DIR/src."

# read the options
bad=0
model_dir=build/views/cpr_top
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) model_dir=$argument ;;
  esac
done

top_dir=${TOP_DIR:-build/cpr_top_eco}
lane_dir=${LANE_DIR:-build/cpr_lane}
echo "block_model: lane folder $lane_dir, block folder $top_dir"
cases=${SOURCE_DIR:-$top_dir/src}/tests/cases
out=${MODEL_OUT:-build/block_model}
[ "$bad" -eq 1 ] && out=$out/bad
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
time_limit=${MODEL_TIMEOUT:-900}
corners=(slow typical fast)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Bound on each difference
# The model's setup and hold checks carry no OCV, and its clock-to-output arcs carry the late
# derate on part of their clock path, so a figure may move by about 5% of its path's clock
# insertion and data delay (path). 7% of the path and 2 ps leave room for the driver's slew,
# which the model was written without, and for table interpolation.
bound_share=0.07
bound_floor=2.0

for tool in sta timeout awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "block_model: FAIL, missing tool $tool"
    exit 1
  fi
done

# Choose the model of each corner
# The bad case reads another corner's model, as an integrator who takes the wrong file would.
declare -A model_corner
for corner in "${corners[@]}"; do
  model_corner[$corner]=$corner
done
case_file=$cases/block_model_fast_at_slow.case
if [ "$bad" -eq 1 ]; then
  for file in "$case_file" "$cases/block_model_fast_at_slow.expect"; do
    if [ ! -s "$file" ]; then
      echo "block_model: FAIL, missing case $file"
      exit 1
    fi
  done
  corners=($(awk '$1 == "corner" {print $2}' "$case_file"))
  model=$(awk '$1 == "model" {print $2}' "$case_file")
  if [ ${#corners[@]} -ne 1 ] || [ -z "$model" ]; then
    echo "block_model: FAIL, $case_file names no corner and model"
    exit 1
  fi
  model_corner[${corners[0]}]=$model
  echo "block_model: bad case $case_file, the $model model at the ${corners[0]} corner"
fi

# Check every input before starting
missing=0
for corner in "${corners[@]}"; do
  for file in "$model_dir/cpr_top_${model_corner[$corner]}.lib" "$top_dir/final_$corner.spef" \
      "$lane_dir/abstract/cpr_lane_$corner.lib"; do
    [ -s "$file" ] || { echo "block_model: FAIL, missing $file"; missing=1; }
  done
done
[ -s "$top_dir/final.v" ] || { echo "block_model: FAIL, missing $top_dir/final.v"; missing=1; }
[ "$missing" -eq 0 ] || exit 1
rm -rf "$out"
mkdir -p "$out"

# Run one session: side, corner
run_session() {
  local side=$1 corner=$2
  local reports=$out/${side}_$corner
  mkdir -p "$reports"
  local start=$SECONDS
  MODEL_SIDE=$side MODEL_CORNER=$corner MODEL_REPORTS=$reports MODEL_BLOCK_DIR=$top_dir MODEL_LANE_DIR=$lane_dir \
    MODEL_LIB=$model_dir/cpr_top_${model_corner[$corner]}.lib \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/block_model_check.tcl \
    > "$reports/session.log" 2>&1
  local status=$?
  echo "$status" > "$reports/session.status"
  echo "block_model: $side $corner finished in $((SECONDS - start)) s, exit $status"
}

passed=0
failed=0
for corner in "${corners[@]}"; do
  echo "block_model: $corner corner, model $model_dir/cpr_top_${model_corner[$corner]}.lib against $top_dir/final.v with its parasitics"
  run_session block "$corner" &
  run_session model "$corner" &
  wait

  # Check that both sessions finished
  finished=1
  for side in block model; do
    reports=$out/${side}_$corner
    if [ "$(cat "$reports/session.status")" != 0 ] || ! grep -q "^block_model: $side $corner done" "$reports/session.log"; then
      echo "FAIL block_model $corner: the $side session did not finish, see $reports/session.log"
      grep -E "Error|FAIL" "$reports/session.log" | head -5
      failed=$((failed + 1))
      finished=0
    fi
  done
  [ "$finished" -eq 1 ] || continue
  grep -h "^block_model: .*spare cells" "$out/block_$corner/session.log"

  # Compare the figures of each port group
  printf "%-8s %-8s %-6s %12s %12s %11s %10s\n" corner group check "model (ps)" "block (ps)" "difference" "bound"
  awk -F'\t' -v corner="$corner" -v share="$bound_share" -v floor="$bound_floor" '
    FNR == NR { model[$1 " " $3] = $4; next }
    {
      key = $1 " " $3
      if (!(key in model)) {
        printf "FAIL block_model %s %s %s: the model gives no figure\n", corner, $1, $3
        failed++
        next
      }
      seen[key] = 1
      if ($4 == "none" || model[key] == "none") {
        if ($4 == model[key]) {
          printf "PASS block_model %s %s %s: no path in either\n", corner, $1, $3
          passed++
        } else {
          printf "FAIL block_model %s %s %s: model %s ps, block %s ps\n", corner, $1, $3, model[key], $4
          failed++
        }
        next
      }
      difference = model[key] - $4
      bound = share * $6 + floor
      printf "%-8s %-8s %-6s %12.1f %12.1f %+11.1f %10.1f\n", corner, $1, $3, model[key], $4, difference, bound
      verdict = (difference <= bound && -difference <= bound) ? "PASS" : "FAIL"
      printf "%s block_model %s %s %s: difference %+.1f ps, bound %.1f ps (path %.1f ps, worst port %s)\n", \
        verdict, corner, $1, $3, difference, bound, $6, $7
      if (verdict == "PASS") passed++; else failed++
    }
    END {
      for (key in model) if (!(key in seen) && model[key] != "none") {
        printf "FAIL block_model %s %s: the block gives no figure\n", corner, key
        failed++
      }
      printf "block_model: %s, %d passed, %d failed\n", corner, passed, failed
    }' "$out/model_$corner/figures.tsv" "$out/block_$corner/figures.tsv" > "$out/compare_$corner.txt"
  grep -v "^PASS\|^FAIL" "$out/compare_$corner.txt" | grep -v "^block_model"
  grep "^FAIL" "$out/compare_$corner.txt"
  passed=$((passed + $(grep -c "^PASS" "$out/compare_$corner.txt")))
  failed=$((failed + $(grep -c "^FAIL" "$out/compare_$corner.txt")))
done

echo "block_model: bound ${bound_share} of the path and ${bound_floor} ps, $passed passed, $failed failed"

# A bad run passes only when the wrong model is reported
if [ "$bad" -eq 1 ]; then
  missing=""
  while IFS= read -r text; do
    [ -z "$text" ] && continue
    grep -q -h -E "^$text" "$out"/compare_*.txt || missing="$missing [$text]"
  done < <(grep -v '^#' "$cases/block_model_fast_at_slow.expect")
  if [ "$failed" -gt 0 ] && [ -z "$missing" ]; then
    echo "block_model: the wrong corner's model failed as expected"
    exit 0
  fi
  echo "block_model: FAIL, the wrong corner's model was not reported:$missing"
  exit 1
fi
[ "$failed" -eq 0 ]
