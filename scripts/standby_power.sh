#!/usr/bin/env bash
# Standby power ratio
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/standby_power.sh [--bad] [TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF]
       scripts/standby_power.sh [--bad] --estimate TOP_DB LANE_DB
The SPEF files are those of the typical corner. The inputs default to TOP_DIR
(build/cpr_top_eco unless given) and LANE_DIR (build/cpr_lane unless given), and the
testbench, the model and the bad case are read from TOP_DIR/src."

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
echo "standby_power: lane folder $lane_dir, block folder $top_dir"
source_dir=${SOURCE_DIR:-$top_dir/src}
out=${POWER_OUT:-build/standby_power}
[ "$bad" -eq 1 ] && out=$out/bad
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
time_limit=${POWER_TIMEOUT:-1800}
ratio_limit=18.0
coverage_limit=95.0
runs=(workload standby)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}

for tool in verilator yosys sta openroad "$python" timeout awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "standby_power: FAIL, missing tool $tool"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Choose the netlists and parasitics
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
      echo "standby_power: FAIL, missing database $database"
      exit 1
    fi
    echo "standby_power: writing the $level netlist and estimated parasitics from $database"
    if ! LEVEL=$level BUILD_DIR=$folder THREADS=$threads ESTIMATE_DB=$database \
        ESTIMATE_PREFIX=$out/$level openroad -no_init -exit scripts/estimate_inputs.tcl \
        > "$out/estimate_$level.log" 2>&1; then
      tail -20 "$out/estimate_$level.log"
      echo "standby_power: FAIL, could not write the $level inputs"
      exit 1
    fi
  done
  top_netlist=$out/cpr_top.v
  lane_netlist=$out/cpr_lane.v
  # The platform has one set of wire RC, so the slow corner's estimate serves for typical.
  top_spef=$out/cpr_top_slow.spef
  lane_spef=$out/cpr_lane_slow.spef
  parasitics="estimated from placement"
elif [ ${#arguments[@]} -eq 4 ]; then
  top_netlist=${arguments[0]}
  lane_netlist=${arguments[1]}
  top_spef=${arguments[2]}
  lane_spef=${arguments[3]}
  parasitics="extracted, typical corner"
elif [ ${#arguments[@]} -eq 0 ]; then
  top_netlist=$top_dir/final.v
  lane_netlist=$lane_dir/final.v
  top_spef=$top_dir/final_typical.spef
  lane_spef=$lane_dir/final_typical.spef
  parasitics="extracted, typical corner"
else
  echo "$usage"
  exit 2
fi
bench=$source_dir/tb/cpr_tb.sv
model=$source_dir/model/cpr_model.sv
power_bench=$source_dir/tests/standby_power/power_tb.sv
sram_model=$source_dir/sim/fakeram7_64x256.v
gate_model=$source_dir/sim/ICGx1_ASAP7_75t_L.v
bad_case=$source_dir/tests/cases/standby_power_root_gates_open
missing=0
for file in "$top_netlist" "$lane_netlist" "$top_spef" "$lane_spef" "$bench" "$model" \
    "$power_bench" "$sram_model" "$gate_model"; do
  [ -s "$file" ] || { echo "standby_power: FAIL, missing $file"; missing=1; }
done
if [ "$bad" -eq 1 ]; then
  for file in "$bad_case.awk" "$bad_case.expect"; do
    [ -s "$file" ] || { echo "standby_power: FAIL, missing case $file"; missing=1; }
  done
fi
[ "$missing" -eq 0 ] || exit 1
echo "standby_power: top $top_netlist, lane $lane_netlist, testbench from $source_dir"
echo "standby_power: parasitics $parasitics, $top_spef and $lane_spef"

# Cell models from the typical Liberty
# Yosys turns each cell's function into Verilog, as for a zero-delay gate-level run. The clock
# gate has no function there (it is a state table), so sim/ supplies it.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in LVT RVT SLVT; do
  for name in SIMPLE_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    read_commands+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$name; "
  done
done
echo "standby_power: writing cell models from the typical Liberty"
if ! yosys -q -p "$read_commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1; then
  tail -20 "$out/cells.log"
  echo "standby_power: FAIL, could not write the cell models"
  exit 1
fi

# Give taps, fill and decap an empty module, since they have neither function nor pins
grep -ohE "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "$top_netlist" "$lane_netlist" | sort -u \
  | awk '{print "module " $1 "; endmodule"}' > "$out/extra_cells.v"

# Map every other clock gate to the model of ICGx1_ASAP7_75t_L
# Timing repair may size or swap the gates to another flavour, whose logic is the same.
grep -ohE "\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b" "$top_netlist" "$lane_netlist" | sort -u \
  | grep -vx ICGx1_ASAP7_75t_L \
  | awk '{print "module " $1 " (output GCLK, input ENA, input SE, input CLK);"
          print "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
          print "endmodule"}' >> "$out/extra_cells.v"

# Hold the root clock gates open in the simulated netlist for the failing case
# Power is still read on the real netlist, with the activity that the damaged one produced.
simulated_top=$top_netlist
if [ "$bad" -eq 1 ]; then
  simulated_top=$out/bad_top.v
  awk -f "$bad_case.awk" "$top_netlist" > "$simulated_top" 2> "$out/bad_top.log"
  echo "standby_power: $(cat "$out/bad_top.log") ($bad_case.awk)"
fi

# Wrap the top netlist under the bench
# The netlist's top becomes cpr_top_netlist inside a pass-through cpr_top. Verilator traces a
# module only when the line that instantiates it is traced, and tracing the bench itself stops
# Verilator with an internal error (V3Localize), so the netlist must sit below a traced line.
# The same error comes back for traced instances with concatenated pins (the SRAMs and the
# lanes), unless gate optimization is turned off (-fno-gate).
design_netlist=$out/cpr_top_netlist.v
sed -E 's/^module cpr_top \(/module cpr_top_netlist (/' "$simulated_top" > "$design_netlist"
if ! grep -q "^module cpr_top_netlist (" "$design_netlist"; then
  echo "standby_power: FAIL, no module cpr_top in $top_netlist"
  exit 1
fi
{
  awk '/^module cpr_top \(/ {keep = 1} keep && !/^ *(module|input|output|inout) / && !/^    / {exit} keep {print}' \
    "$top_netlist"
  echo "  cpr_top_netlist netlist (.*);"
  echo "endmodule"
} > "$out/cpr_top_wrapper.v"

# Trace only the netlists
# Nets whose names begin with an underscore, most of a netlist's nets, must be traced too.
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
no_inline -module "cpr_top_netlist"
tracing_off -file "*tb/cpr_tb.sv"
tracing_off -file "*model/cpr_model.sv"
tracing_off -file "*power_tb.sv"
tracing_off -file "*cells.v"
EOF
# Compile with the bench's own defines
# The release 1.1 bench counts SRAM accesses through a package that the SRAM model
# declares under SRAM_PROBE, as the design file defines it for sign-off's bench.
echo "standby_power: compiling the netlists with Verilator ($threads jobs), log $out/compile.log"
start=$SECONDS
if ! timeout "$time_limit" verilator --binary --timing --trace-saif --trace-underscore -fno-gate \
    -Wno-fatal -Wno-lint -Wno-style -j "$threads" --timescale 1ns/1fs --top-module power_tb -DSRAM_PROBE \
    -Mdir "$out/obj" "$out/trace.vlt" "$out/cells.v" "$out/extra_cells.v" \
    "$sram_model" "$gate_model" "$lane_netlist" "$design_netlist" "$out/cpr_top_wrapper.v" \
    "$model" "$bench" "$power_bench" > "$out/compile.log" 2>&1; then
  grep -E "%Error" "$out/compile.log" | head -10
  echo "standby_power: FAIL, the gate-level testbench did not compile"
  exit 1
fi
echo "standby_power: compiled in $((SECONDS - start)) s"

# Run each test twice: to its end, and again stopped where its window opens
# Verilator's SAIF counts from time zero, so the window's activity is the difference of the two.
for run in "${runs[@]}"; do
  log=$out/$run.log
  echo "standby_power: running +test=$run on the netlists"
  start=$SECONDS
  timeout "$time_limit" "$out/obj/Vpower_tb" "+test=$run" "+power_saif=$out/${run}_full.saif" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep -E "BENCH|Error|error" "$log" | head -5
    echo "standby_power: FAIL, +test=$run did not pass on the netlists (exit $status)"
    exit 1
  fi
  from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$log")
  to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$log")
  if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "standby_power: FAIL, +test=$run printed no window"
    exit 1
  fi
  echo "standby_power: $run passed in $((SECONDS - start)) s, window $from_ns to $to_ns ns"
  timeout "$time_limit" "$out/obj/Vpower_tb" "+test=$run" "+power_saif=$out/${run}_before.saif" \
    "+power_stop_ns=$from_ns" > "$out/${run}_before.log" 2>&1
  if ! grep -q "stopped where the window opens" "$out/${run}_before.log"; then
    echo "standby_power: FAIL, the second +test=$run did not stop at $from_ns ns"
    exit 1
  fi
  end_ns=$(awk '/^\(DURATION/ {gsub(/\)/, "", $2); printf "%.1f", $2 / 1e6}' "$out/${run}_full.saif")
  if ! awk -v end="$end_ns" -v window="$to_ns" 'BEGIN {exit !(end - window < 1.0 && window - end < 1.0)}'; then
    echo "standby_power: FAIL, +test=$run ran on to $end_ns ns, past its window end at $to_ns ns"
    exit 1
  fi
  if ! "$python" scripts/saif_pins.py --full "$out/${run}_full.saif" --before "$out/${run}_before.saif" \
      --netlist "$top_netlist" --netlist "$lane_netlist" --top cpr_top --scope power_tb/bench/dut/netlist \
      --out "$out/${run}_pins.saif" > "$out/${run}_pins.log" 2>&1; then
    tail -5 "$out/${run}_pins.log"
    echo "standby_power: FAIL, could not map the $run activity to cell pins"
    exit 1
  fi
  sed 's/^/standby_power: /' "$out/${run}_pins.log"
done

# Power of each run at the typical corner, both sessions at once
for run in "${runs[@]}"; do
  echo "standby_power: power of $run, log $out/${run}_power.log"
  POWER_RUN=$run POWER_SAIF=$out/${run}_pins.saif POWER_TOP_NETLIST=$top_netlist \
    POWER_LANE_NETLIST=$lane_netlist POWER_TOP_SPEF=$top_spef POWER_LANE_SPEF=$lane_spef \
    timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit scripts/standby_power.tcl \
    > "$out/${run}_power.log" 2>&1 &
done
wait
declare -A cell_power coverage
for run in "${runs[@]}"; do
  line=$(grep "^POWER $run " "$out/${run}_power.log")
  if [ -z "$line" ]; then
    grep -E "FAIL|Error" "$out/${run}_power.log" | head -5
    echo "standby_power: FAIL, no power for $run, see $out/${run}_power.log"
    exit 1
  fi
  grep -h "spare cells" "$out/${run}_power.log"
  read -r _ _ _ power _ _ total _ _ sram _ _ simulated _ pins <<< "$line"
  cell_power[$run]=$power
  coverage[$run]=$(awk -v a="$simulated" -v b="$pins" 'BEGIN {printf "%.1f", 100 * a / b}')
  echo "standby_power: $run standard cells $power mW (block $total mW, SRAMs $sram mW), activity from simulation on $simulated of $pins pins (${coverage[$run]}%)"
done

# Judge the ratio
ratio=$(awk -v s="${cell_power[standby]}" -v w="${cell_power[workload]}" 'BEGIN {printf "%.2f", 100 * s / w}')
low_coverage=$(awk -v a="${coverage[workload]}" -v b="${coverage[standby]}" -v limit="$coverage_limit" \
  'BEGIN {print (a < limit || b < limit) ? 1 : 0}')
verdict=$(awk -v r="$ratio" -v limit="$ratio_limit" 'BEGIN {print (r <= limit) ? "PASS" : "FAIL"}')
[ "$low_coverage" -eq 1 ] && verdict=FAIL
result="$verdict standby_power_ratio ${ratio}%, limit ${ratio_limit}% (standby ${cell_power[standby]} mW over workload ${cell_power[workload]} mW of standard cells, SRAMs excluded; windows of the bench's steady state, zero-delay gate-level simulation of the netlists, activity on ${coverage[workload]}% and ${coverage[standby]}% of pins, at least ${coverage_limit}% needed; parasitics $parasitics)"
echo "$result"

# A bad run passes only when the open gates are reported
if [ "$bad" -eq 1 ]; then
  missing=""
  while IFS= read -r text; do
    [ -z "$text" ] && continue
    [[ "$result" == "$text"* ]] || missing="$missing [$text]"
  done < <(grep -v '^#' "$bad_case.expect")
  if [ -z "$missing" ]; then
    echo "standby_power: the open root gates failed as expected"
    exit 0
  fi
  echo "standby_power: FAIL, the open root gates were not reported:$missing"
  exit 1
fi
[ "$verdict" = PASS ]
