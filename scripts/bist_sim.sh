#!/usr/bin/env bash
# Memory BIST fault simulation
set -uo pipefail
cd "$(dirname "$0")/.."

# read the options
usage="usage: scripts/bist_sim.sh [--bad] [NETLIST ...]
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
jobs_max=${JOBS:-2}

# check the tools and the bench
for tool in iverilog vvp timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "bist_sim: FAIL, missing tool $tool"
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
bench=$source_dir/tests/bist_sim/bist_tb.v
if [ ! -f "$bench" ]; then
  echo "bist_sim: FAIL, missing $bench"
  exit 1
fi
echo "bist_sim: bench and models from $source_dir"

# keep RTL and netlist runs apart
if [ ${#netlists[@]} -gt 0 ]; then
  design="netlist"
else
  design="RTL"
fi
build=${BIST_OUT:-build/bist_sim}/${design,,}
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
      echo "bist_sim: FAIL, missing cell model $cell_dir/$cell_file"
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
      echo "bist_sim: lane netlist $netlist"
      spare_arguments+=(--lane-netlist "$netlist")
    elif grep -q "^module cpr_top " "$netlist" 2>/dev/null; then
      echo "bist_sim: block netlist $netlist"
      spare_arguments+=(--top-netlist "$netlist")
    fi
  done
  if [ ${#spare_arguments[@]} -eq 4 ]; then
    python3 scripts/spare_cells.py --tag bist_sim "${spare_arguments[@]}" || exit 1
  else
    echo "bist_sim: spares not counted, which needs the netlists of both levels"
  fi
  index=0
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "bist_sim: FAIL, missing netlist $netlist"
      exit 1
    fi
    mapped=$build/netlist_$index.v
    { echo '`timescale 1ns/1ps'; sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$netlist"; } > "$mapped"
    echo "bist_sim: netlist $netlist, cells mapped to RVT in $mapped"
    sources+=("$mapped")
    index=$((index + 1))
  done
fi

# compile
image=$build/bist.vvp
echo "bist_sim: compiling the $design with Icarus Verilog"
if ! iverilog -g2012 -o "$image" -s bist_tb -y "$source_dir/sim" -y "$source_dir/rtl" "${sources[@]}" \
    "$bench" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -20
  echo "bist_sim: FAIL, compile error, see $build/compile.log"
  exit 1
fi

# Choose the runs. Each row is: name, part of the macro's instance path (- for
# none), stuck bit, stuck value, expected fail[11:0] in hex. The fail bits are
# bank A of subcarrier k at k, bank B at 4 + k and the fine line of lane k at 8 + k.
if [ "$bad" -eq 0 ]; then
  run_table=$build/runs.txt
  cat > "$run_table" <<'EOF'
clean     -           -    -  000
bank_a_0  u_bank_a_0  3    0  001
bank_a_1  u_bank_a_1  70   1  002
bank_a_2  u_bank_a_2  129  0  004
bank_a_3  u_bank_a_3  255  1  008
bank_b_0  u_bank_b_0  0    1  010
bank_b_1  u_bank_b_1  97   0  020
bank_b_2  u_bank_b_2  160  1  040
bank_b_3  u_bank_b_3  222  0  080
fine_0    u_lane0.    15   1  100
fine_1    u_lane1.    128  0  200
fine_2    u_lane2.    191  1  400
fine_3    u_lane3.    240  0  800
EOF
else
  shopt -s nullglob
  tables=("$source_dir"/tests/cases/bist_sim_*.runs)
  if [ ${#tables[@]} -eq 0 ]; then
    echo "bist_sim: FAIL, no $source_dir/tests/cases/bist_sim_*.runs"
    exit 1
  fi
  run_table=$build/bad_runs.txt
  cat "${tables[@]}" > "$run_table"
  expect_texts=$build/bad_expect.txt
  cat "${tables[@]/%.runs/.expect}" > "$expect_texts" 2>/dev/null
  if [ ! -s "$expect_texts" ]; then
    echo "bist_sim: FAIL, missing .expect beside ${tables[*]}"
    exit 1
  fi
fi
mapfile -t rows < <(grep -v -e '^#' -e '^[[:space:]]*$' "$run_table")
if [ ${#rows[@]} -eq 0 ]; then
  echo "bist_sim: FAIL, no runs in $run_table"
  exit 1
fi

# Run one row in the background. Its exit status goes beside its log.
run_one() {
  local name=$1 macro=$2 bit=$3 value=$4 expected=$5
  local log=$build/$name.log
  local plusargs=("+run=$name" "+expect_fail=$expected")
  if [ "$macro" != "-" ]; then
    plusargs+=("+stuck_macro=$macro" "+stuck_bit=$bit" "+stuck_value=$value")
  fi
  timeout "$time_limit" vvp -n "$image" "${plusargs[@]}" > "$log" 2>&1
  local status=$?
  echo "$status" > "$log.status"
  echo "bist_sim: $name finished, exit $status, $(grep -o 'result done.*' "$log" | head -1)"
}

rm -f "$build"/*.status
for row in "${rows[@]}"; do
  read -r name macro bit value expected <<< "$row"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  echo "bist_sim: starting $name (${macro} bit ${bit} stuck at ${value})"
  run_one "$name" "$macro" "$bit" "$value" "$expected" &
done
wait

# judge each run and print the table
passed=0
failed=0
printf '\n%-12s %-11s %4s %5s %8s %5s %7s %5s  %s\n' run macro bit value expected done started fail verdict
for row in "${rows[@]}"; do
  read -r name macro bit value expected <<< "$row"
  log=$build/$name.log
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  injected=$(grep -c "stuck at" "$log" 2>/dev/null)
  result=$(grep -o 'result done=[01xz] started=[01xz] fail=[0-9a-fxzA-FXZ]*' "$log" | head -1)
  done_bit=$(sed -n 's/.*done=\([^ ]*\).*/\1/p' <<< "$result")
  started_bit=$(sed -n 's/.*started=\([^ ]*\).*/\1/p' <<< "$result")
  fail_bits=$(sed -n 's/.*fail=\([^ ]*\).*/\1/p' <<< "$result")
  if [ "$macro" = "-" ]; then
    injections_wanted=0
  else
    injections_wanted=1
  fi

  # A bad row passes only when the bench itself reports the wrong result.
  if [ "$bad" -eq 0 ]; then
    if [ "$status" = "0" ] && grep -q "^bist: run $name PASS" "$log" && ! grep -q "FAIL" "$log" \
        && [ "$injected" = "$injections_wanted" ]; then
      verdict=pass
    else
      verdict=FAIL
    fi
  else
    missing=""
    while IFS= read -r text; do
      [ -z "$text" ] && continue
      grep -q -F -- "$text" "$log" || missing="$missing [$text]"
    done < <(grep -v '^#' "$expect_texts")
    if [ "$status" != "0" ] && [ "$status" != "124" ] && [ "$injected" = "$injections_wanted" ] \
        && [ -z "$missing" ]; then
      verdict="failed as expected"
    else
      verdict="FAIL, not reported:$missing"
    fi
  fi
  if [ "$status" = "124" ]; then
    verdict="$verdict (timed out)"
  elif [ "$injected" != "$injections_wanted" ]; then
    verdict="$verdict ($injected macros injected)"
  fi
  if [[ "$verdict" == FAIL* ]]; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  printf '%-12s %-11s %4s %5s %8s %5s %7s %5s  %s\n' "$name" "$macro" "$bit" "$value" "$expected" \
    "${done_bit:--}" "${started_bit:--}" "${fail_bits:--}" "$verdict"
done

echo
echo "bist_sim: $design, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
