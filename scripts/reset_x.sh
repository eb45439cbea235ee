#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

# read the options
usage="usage: scripts/reset_x.sh [--bad] [NETLIST ...]
A netlist run reads the bench from TOP_DIR/src (build/cpr_top_eco/src unless given), an RTL
run from the checkout, and SOURCE_DIR replaces either."
bad=0
netlists=()
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) netlists+=("$argument") ;;
  esac
done

time_limit=${SIM_TIMEOUT:-60}

# check the tools and the bench
for tool in iverilog vvp timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "reset_x: FAIL, missing tool $tool"
    exit 1
  fi
done

# Choose the sources
# A netlist run takes its bench, its SRAM model and the RTL of the modules that the netlists
# leave out from the patched copy of the sources beside the block's database, because the
# release's test changes are patches applied there.
if [ ${#netlists[@]} -gt 0 ]; then
  source_dir=${SOURCE_DIR:-${TOP_DIR:-build/cpr_top_eco}/src}
else
  source_dir=${SOURCE_DIR:-.}
fi
bench=$source_dir/tests/reset_x/reset_x_tb.v
if [ ! -f "$bench" ]; then
  echo "reset_x: FAIL, missing $bench"
  exit 1
fi
echo "reset_x: bench and models from $source_dir"

# keep RTL and netlist runs apart
if [ ${#netlists[@]} -gt 0 ]; then
  design="netlist"
else
  design="RTL"
fi
build=${RESET_X_OUT:-build/reset_x}/${design,,}
mkdir -p "$build"

# Map the netlist's LVT and SLVT cells to the RVT models of the kit, which has
# behavioural Verilog for RVT only. The logic of each cell is the same. Modules
# that the netlists leave out (a hardened lane, the SRAM) come from the RTL and the SRAM model.
sources=()
if [ "$design" = "netlist" ]; then
  cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for cell_file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
      asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    if [ ! -f "$cell_dir/$cell_file" ]; then
      echo "reset_x: FAIL, missing cell model $cell_dir/$cell_file"
      exit 1
    fi
    sources+=(-l "$cell_dir/$cell_file")
  done
  # Name the levels, and count their spares
  # A spare's flops stay unknown after reset, but its outputs drive nothing, so no port that
  # the bench checks can see them.
  spare_arguments=()
  for netlist in "${netlists[@]}"; do
    if grep -q "^module cpr_lane " "$netlist" 2>/dev/null; then
      echo "reset_x: lane netlist $netlist"
      spare_arguments+=(--lane-netlist "$netlist")
    elif grep -q "^module cpr_top " "$netlist" 2>/dev/null; then
      echo "reset_x: block netlist $netlist"
      spare_arguments+=(--top-netlist "$netlist")
    fi
  done
  if [ ${#spare_arguments[@]} -eq 4 ]; then
    python3 scripts/spare_cells.py --tag reset_x "${spare_arguments[@]}" || exit 1
  else
    echo "reset_x: spares not counted, which needs the netlists of both levels"
  fi
  index=0
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "reset_x: FAIL, missing netlist $netlist"
      exit 1
    fi
    mapped=$build/netlist_$index.v
    { echo '`timescale 1ns/1ps'; sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist"; } > "$mapped"
    echo "reset_x: netlist $netlist, cells mapped to RVT in $mapped"
    sources+=("$mapped")
    index=$((index + 1))
  done
fi

# compile
image=$build/reset_x.vvp
echo "reset_x: compiling the $design with Icarus Verilog"
if ! iverilog -g2012 -o "$image" -s reset_x_tb -y "$source_dir/sim" -y "$source_dir/rtl" "${sources[@]}" \
    "$bench" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  echo "reset_x: FAIL, compile error, see $build/compile.log"
  exit 1
fi

# Run one case: name, log, then plusargs. The run's status is left in run_status.
run_case() {
  local name=$1
  local log=$2
  shift 2
  echo "reset_x: running $name, log $log"
  timeout "$time_limit" vvp -n "$image" "$@" 2>&1 | tee "$log" | sed -u 's/^/  /'
  run_status=${PIPESTATUS[0]}
  if [ "$run_status" -eq 124 ]; then
    echo "reset_x: $name timed out after $time_limit s"
  fi
}

passed=0
failed=0

if [ "$bad" -eq 0 ]; then
  for name in clocks_running tck_stopped; do
    run_case "$name" "$build/$name.log" "+case=$name"
    if [ "$run_status" -eq 0 ] && grep -q "^reset_x: case $name PASS" "$build/$name.log" \
        && ! grep -q "FAIL" "$build/$name.log"; then
      echo "reset_x: $name passed"
      passed=$((passed + 1))
    else
      echo "reset_x: $name FAILED (exit $run_status)"
      failed=$((failed + 1))
    fi
  done
else
  # Each bad case must fail, and with the text of its .expect file, so that a
  # compile error or a time-out is never taken for the check at work.
  shopt -s nullglob
  cases=("$source_dir"/tests/cases/reset_x_*.args)
  if [ ${#cases[@]} -eq 0 ]; then
    echo "reset_x: FAIL, no $source_dir/tests/cases/reset_x_*.args"
    exit 1
  fi
  for case_file in "${cases[@]}"; do
    name=$(basename "$case_file" .args)
    expect_file=${case_file%.args}.expect
    if [ ! -s "$expect_file" ]; then
      echo "reset_x: FAIL, missing $expect_file"
      exit 1
    fi
    mapfile -t plusargs < <(grep -v -e '^#' -e '^[[:space:]]*$' "$case_file")
    run_case "$name" "$build/$name.log" "${plusargs[@]}"
    missing=""
    while IFS= read -r text; do
      [ -z "$text" ] && continue
      grep -q -F -- "$text" "$build/$name.log" || missing="$missing [$text]"
    done < "$expect_file"
    if [ "$run_status" -ne 0 ] && [ "$run_status" -ne 124 ] && [ -z "$missing" ]; then
      echo "reset_x: $name failed as expected"
      passed=$((passed + 1))
    else
      echo "reset_x: $name FAILED, the check did not report it (exit $run_status, missing:$missing)"
      failed=$((failed + 1))
    fi
  done
fi

echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
