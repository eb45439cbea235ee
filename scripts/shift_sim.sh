#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

# read the options
usage="usage: scripts/shift_sim.sh [--bad] [--stage STAGE] [cpr_lane] [cpr_top]
The block is read from TOP_DIR (build/cpr_top_eco unless given) and the lane from LANE_DIR
(build/cpr_lane unless given). A run that takes in the block reads its bench and cases from
TOP_DIR/src, a run of the lane alone from the checkout, and SOURCE_DIR replaces either."
bad=0
stage=final
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1 ;;
    --stage)
      if [ $# -lt 2 ]; then
        echo "$usage"
        exit 2
      fi
      stage=$2
      shift
      ;;
    -h|--help) echo "$usage"; exit 0 ;;
    cpr_lane|cpr_top) levels+=("$1") ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(cpr_lane cpr_top)
fi

# Choose the folders
# The release's test changes are patches applied to the copy of the sources beside the
# block's database, so a run that takes in the block reads its bench from there.
top_dir=${TOP_DIR:-build/cpr_top_eco}
lane_dir=${LANE_DIR:-build/cpr_lane}
export TOP_DIR=$top_dir LANE_DIR=$lane_dir
if [ "$bad" -eq 1 ] || [[ " ${levels[*]} " == *" cpr_top "* ]]; then
  source_dir=${SOURCE_DIR:-$top_dir/src}
else
  source_dir=${SOURCE_DIR:-.}
fi
bench_dir=$source_dir/tests/shift_sim
echo "shift_sim: lane folder $lane_dir, block folder $top_dir, bench from $source_dir"
build=${SHIFT_BUILD:-build/shift_sim}
stil_dir=${STIL_DIR:-build/stil}
mkdir -p "$build"

# check the tools and the bench
for tool in iverilog vvp timeout python3 sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "shift_sim: FAIL, missing tool $tool"
    exit 1
  fi
done
for file in "$bench_dir/shift_tb.v" "$bench_dir/damage.py" "$bench_dir/stil_reader.py" \
    scripts/chain_balance.py scripts/stil.py; do
  if [ ! -f "$file" ]; then
    echo "shift_sim: FAIL, missing $file"
    exit 1
  fi
done

# Give every flop and latch output of the kit's models a 10 ps delay, in a copy
# under the build folder. With zero-delay cells, a flop whose clock passes many
# more buffers than its neighbour's takes the neighbour's new bit on the same edge.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=()
for cell_file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  if [ ! -f "$cell_dir/$cell_file" ]; then
    echo "shift_sim: FAIL, missing cell model $cell_dir/$cell_file"
    exit 1
  fi
  if [ "$cell_file" = asap7sc7p5t_SEQ_RVT_TT_220101.v ]; then
    sed -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #(0.010) (QN, int_fwire_IQN);/' \
      -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #(0.010) (Q, int_fwire_IQ);/' \
      "$cell_dir/$cell_file" > "$build/sequential_delayed.v"
    delayed=$(grep -c '#(0.010)' "$build/sequential_delayed.v")
    if ! grep -q '^module SDFHx1_ASAP7_75t_R' "$build/sequential_delayed.v" || [ "$delayed" -lt 20 ]; then
      echo "shift_sim: FAIL, the sequential models changed, only $delayed outputs delayed"
      exit 1
    fi
    echo "shift_sim: $delayed flop and latch outputs delayed by 10 ps in $build/sequential_delayed.v"
    cell_models+=(-l "$build/sequential_delayed.v")
  else
    cell_models+=(-l "$cell_dir/$cell_file")
  fi
done

# Map a netlist's LVT and SLVT cells to the RVT models, the only behavioural
# Verilog in the kit. The logic of each cell is the same.
map_netlist() {
  local source=$1
  local target=$2
  if [ ! -s "$source" ]; then
    echo "shift_sim: FAIL, missing netlist $source"
    return 1
  fi
  { echo '`timescale 1ns/1ps'; sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' "$source"; } > "$target"
  echo "shift_sim: netlist $source, cells mapped to RVT in $target"
}

# Folder of a level's layout
level_dir() {
  if [ "$1" = cpr_top ]; then
    echo "$top_dir"
  else
    echo "$lane_dir"
  fi
}

# Compile the bench for a level: level, folder, then the netlists. The SRAM model comes from sim/.
compile_bench() {
  local level=$1
  local folder=$2
  shift 2
  local defines=()
  if [ "$level" = cpr_top ]; then
    defines=(-DSHIFT_TOP)
  fi
  echo "shift_sim: compiling $level with Icarus Verilog"
  if ! iverilog -g2012 "${defines[@]}" -o "$folder/shift.vvp" -s shift_tb -y "$source_dir/sim" "${cell_models[@]}" \
      "$@" "$bench_dir/shift_tb.v" > "$folder/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$folder/compile.log" | tail -20
    echo "shift_sim: FAIL, compile error, see $folder/compile.log"
    return 1
  fi
}

# Read the chains, the test setup and the shift timing from a STIL file: level, folder,
# STIL file, then the netlists that it must have been written from. The bench drives
# the TAP pins and scan_en of the top, and test_mode and scan_en of the lane, and ties
# every other input to 0 except the resets.
read_stil() {
  local level=$1
  local folder=$2
  local stil_file=$3
  shift 3
  local arguments=(--chain-table "$folder/stil_chains.txt" --setup-table "$folder/setup.txt")
  if [ "$level" = cpr_top ]; then
    arguments+=(--chains 32 --columns trst_n,tck,tap_tms,tap_tdi,scan_en --tie rst_core_n=1 --tie rst_apb_n=1)
  else
    arguments+=(--chains 8 --columns test_mode,scan_en --tie rst_sync_n=1)
  fi
  for netlist in "$@"; do
    arguments+=(--netlist "$netlist")
  done
  if [ ! -s "$stil_file" ]; then
    echo "shift_sim: FAIL, missing $stil_file (make stil)"
    return 1
  fi
  python3 "$bench_dir/stil_reader.py" "$stil_file" "${arguments[@]}" | sed 's/^/shift_sim: /'
  return "${PIPESTATUS[0]}"
}

# Run the bench: folder, chain table, then plusargs. The STIL tables come from the
# folder. The status is left in run_status.
run_bench() {
  local folder=$1
  local table=$2
  shift 2
  local limit=${SIM_TIMEOUT:-1200}
  echo "shift_sim: simulating, log $folder/shift.log"
  timeout "$limit" vvp -n "$folder/shift.vvp" "+table=$table" "+stil_table=$folder/stil_chains.txt" \
    "+setup=$folder/setup.txt" "$@" 2>&1 | tee "$folder/shift.log" | sed -u 's/^/  /'
  run_status=${PIPESTATUS[0]}
  if [ "$run_status" -eq 124 ]; then
    echo "shift_sim: timed out after $limit s"
  fi
}

# Write the chain table of a level: level, folder, lane chains, top chains, then the lane
# and top netlists whose scan flops must all be on the chains or be spares, or nothing for a
# case that damages the descriptions alone
write_table() {
  local level=$1
  local folder=$2
  local lane_chains=$3
  local top_chains=$4
  local arguments=(--level "$level" --lane "$lane_chains" --table "$folder/chains.txt")
  if [ "$level" = cpr_top ]; then
    arguments+=(--top "$top_chains")
  fi
  if [ $# -ge 6 ]; then
    arguments+=(--lane-netlist "$5" --top-netlist "$6")
  else
    arguments+=(--no-netlist)
  fi
  python3 scripts/chain_balance.py "${arguments[@]}" | sed 's/^/shift_sim: /'
  return "${PIPESTATUS[0]}"
}

chain_count() {
  if [ "$1" = cpr_top ]; then
    echo 32
  else
    echo 8
  fi
}

passed=0
failed=0

if [ "$bad" -eq 0 ]; then
  for level in "${levels[@]}"; do
    folder=$build/$level
    mkdir -p "$folder"
    rm -f "$folder/shift.log"
    echo "shift_sim: $level, stage $stage"

    # map the netlists, the lane's own for the top
    netlists=()
    ready=1
    map_netlist "$(level_dir "$level")/$stage.v" "$folder/netlist.v" && netlists+=("$folder/netlist.v") || ready=0
    if [ "$level" = cpr_top ]; then
      map_netlist "$lane_dir/$stage.v" "$folder/lane_netlist.v" && netlists+=("$folder/lane_netlist.v") || ready=0
    fi

    # The STIL files describe the final netlists. Another stage gets its own, written here.
    sources=("$(level_dir "$level")/$stage.v")
    if [ "$level" = cpr_top ]; then
      sources+=("$lane_dir/$stage.v")
    fi
    stil_file=$stil_dir/$level.stil
    if [ "$ready" -eq 1 ] && [ "$stage" != final ]; then
      stil_file=$folder/stil/$level.stil
      python3 scripts/stil.py "$level" --lane-netlist "$lane_dir/$stage.v" --top-netlist "$top_dir/$stage.v" \
        --out "$folder/stil" | grep -v -e '^stil: chain' -e '^stil: lane segment' | sed 's/^/shift_sim: /'
      [ "${PIPESTATUS[0]}" -eq 0 ] || ready=0
    fi

    if [ "$ready" -eq 1 ] \
        && write_table "$level" "$folder" "$lane_dir/scan_chains.tsv" "$top_dir/scan_chains.tsv" \
          "$lane_dir/$stage.v" "$top_dir/$stage.v" \
        && read_stil "$level" "$folder" "$stil_file" "${sources[@]}" \
        && compile_bench "$level" "$folder" "${netlists[@]}"; then
      run_bench "$folder" "$folder/chains.txt"
      chains=$(chain_count "$level")
      chain_passes=$(grep -c '^shift: chain [0-9]* .*, PASS$' "$folder/shift.log")
      if [ "$run_status" -eq 0 ] && grep -q '^shift: PASS$' "$folder/shift.log" \
          && ! grep -q 'FAIL' "$folder/shift.log" && [ "$chain_passes" -eq "$chains" ]; then
        echo "shift_sim: $level passed, $chain_passes of $chains chains"
        passed=$((passed + 1))
        continue
      fi
      echo "shift_sim: $level FAILED, $chain_passes of $chains chains passed (exit $run_status)"
    else
      echo "shift_sim: $level FAILED, the simulation could not run"
    fi
    failed=$((failed + 1))
  done
else
  # Each bad case damages a copy of the real chain description or netlist, and
  # must fail with the text of its .expect file, so that a missing file or a
  # crash is never taken for the check at work.
  shopt -s nullglob
  cases=("$source_dir"/tests/cases/shift_sim_*.case)
  if [ ${#cases[@]} -eq 0 ]; then
    echo "shift_sim: FAIL, no $source_dir/tests/cases/shift_sim_*.case"
    exit 1
  fi
  for case_file in "${cases[@]}"; do
    name=$(basename "$case_file" .case)
    expect_file=${case_file%.case}.expect
    folder=$build/cases/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    if [ ! -s "$expect_file" ]; then
      echo "shift_sim: FAIL, missing $expect_file"
      exit 1
    fi
    echo "shift_sim: case $name"

    # start from the real files
    level=""
    check=""
    plusargs=()
    lane_chains=$lane_dir/scan_chains.tsv
    top_chains=$top_dir/scan_chains.tsv
    lane_netlist=$lane_dir/$stage.v
    top_netlist=$top_dir/$stage.v
    stil_file=""
    ready=1
    edits=0

    # apply the case's edits in order
    while read -r directive first second third fourth; do
      case "$directive" in
        ''|'#'*) continue ;;
        level)
          level=$first
          stil_file=$stil_dir/$level.stil
          ;;
        check) check=$first ;;
        plusarg) plusargs+=("$first") ;;
        drop_rows|cut_si)
          if [ "$first" = top ]; then
            chains_file=$top_chains
            netlist_file=$top_netlist
          else
            chains_file=$lane_chains
            netlist_file=$lane_netlist
          fi
          edits=$((edits + 1))
          if [ "$directive" = drop_rows ]; then
            target=$folder/${first}_chains_$edits.tsv
            python3 "$bench_dir/damage.py" drop_rows "$chains_file" "$target" "$second" "$third" ${fourth:+"$fourth"} \
              | sed 's/^/shift_sim: /'
            [ "${PIPESTATUS[0]}" -eq 0 ] || ready=0
            if [ "$first" = top ]; then
              top_chains=$target
            else
              lane_chains=$target
            fi
          else
            target=$folder/${first}_netlist_$edits.v
            python3 "$bench_dir/damage.py" cut_si "$netlist_file" "$target" "$second" "$third" \
              --chains "$chains_file" | sed 's/^/shift_sim: /'
            [ "${PIPESTATUS[0]}" -eq 0 ] || ready=0
            if [ "$first" = top ]; then
              top_netlist=$target
            else
              lane_netlist=$target
            fi
          fi
          ;;
        edit_netlist)
          # an awk script of the case folder edits a copy of one level's netlist
          edits=$((edits + 1))
          script=$(dirname "$case_file")/$second
          if [ "$first" = top ]; then
            netlist_file=$top_netlist
          else
            netlist_file=$lane_netlist
          fi
          target=$folder/${first}_netlist_$edits.v
          if [ -s "$script" ] && awk -f "$script" "$netlist_file" > "$target" 2> "$folder/edit_$edits.log"; then
            sed 's/^/shift_sim: /' "$folder/edit_$edits.log"
          else
            echo "shift_sim: $script could not edit $netlist_file"
            ready=0
          fi
          if [ "$first" = top ]; then
            top_netlist=$target
          else
            lane_netlist=$target
          fi
          ;;
        stil_drop_cell|stil_opcode)
          if [ -z "$stil_file" ]; then
            echo "shift_sim: FAIL, $directive before the level in $case_file"
            exit 1
          fi
          edits=$((edits + 1))
          target=$folder/stil_$edits.stil
          python3 "$bench_dir/damage.py" "$directive" "$stil_file" "$target" "$first" ${second:+"$second"} \
            | sed 's/^/shift_sim: /'
          [ "${PIPESTATUS[0]}" -eq 0 ] || ready=0
          stil_file=$target
          ;;
        *)
          echo "shift_sim: FAIL, unknown line '$directive' in $case_file"
          exit 1
          ;;
      esac
    done < "$case_file"
    if [[ ! "$level" =~ ^cpr_(lane|top)$ || ! "$check" =~ ^(shift|balance|stil)$ ]]; then
      echo "shift_sim: FAIL, $case_file needs a level (cpr_lane or cpr_top) and a check (shift, balance or stil)"
      exit 1
    fi
    if [[ " ${levels[*]} " != *" $level "* ]]; then
      echo "shift_sim: case $name is for $level, which was not asked for"
      continue
    fi

    # run the check on the damaged copies
    log=$folder/check.log
    run_status=0
    if [ "$ready" -eq 0 ]; then
      echo "shift_sim: the case could not be set up" > "$log"
      run_status=125
    elif [ "$check" = balance ]; then
      echo "shift_sim: running scripts/chain_balance.py, log $log"
      python3 scripts/chain_balance.py --top "$top_chains" --lane "$lane_chains" \
        --top-netlist "$top_netlist" --lane-netlist "$lane_netlist" 2>&1 | tee "$log" | sed 's/^/  /'
      run_status=${PIPESTATUS[0]}
    elif [ "$check" = stil ]; then
      echo "shift_sim: running scripts/stil.py, log $log"
      python3 scripts/stil.py "$level" --lane-netlist "$lane_netlist" --top-netlist "$top_netlist" \
        --lane-chains "$lane_chains" --top-chains "$top_chains" --out "$folder/stil" 2>&1 | tee "$log" | sed 's/^/  /'
      run_status=${PIPESTATUS[0]}
    else
      netlists=()
      if [ "$level" = cpr_top ]; then
        map_netlist "$top_netlist" "$folder/netlist.v" && netlists+=("$folder/netlist.v") || ready=0
      fi
      map_netlist "$lane_netlist" "$folder/lane_netlist.v" && netlists+=("$folder/lane_netlist.v") || ready=0
      # The STIL file must come from the real netlists, which the case may have damaged.
      sources=("$(level_dir "$level")/$stage.v")
      if [ "$level" = cpr_top ]; then
        sources+=("$lane_dir/$stage.v")
      fi
      if [ "$ready" -eq 1 ] && write_table "$level" "$folder" "$lane_chains" "$top_chains" \
          && read_stil "$level" "$folder" "$stil_file" "${sources[@]}" \
          && compile_bench "$level" "$folder" "${netlists[@]}"; then
        run_bench "$folder" "$folder/chains.txt" "${plusargs[@]}"
        cp "$folder/shift.log" "$log"
      else
        echo "shift_sim: the simulation could not run" > "$log"
        run_status=125
      fi
    fi

    # judge the case
    missing=""
    while IFS= read -r text; do
      [ -z "$text" ] && continue
      grep -q -F -- "$text" "$log" || missing="$missing [$text]"
    done < <(grep -v '^#' "$expect_file")
    if [ "$run_status" -ne 0 ] && [ "$run_status" -ne 124 ] && [ "$run_status" -ne 125 ] && [ -z "$missing" ]; then
      echo "shift_sim: $name failed as expected"
      passed=$((passed + 1))
    else
      echo "shift_sim: $name FAILED, the check did not report it (exit $run_status, missing:$missing)"
      failed=$((failed + 1))
    fi
  done
fi

echo "shift_sim: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
