#!/bin/sh
# Last repair of the routed block, after its electrical stage
# Every mode is reported on the input (flow/eco.tcl, report step). Where none misses setup,
# hold, slew or capacitance, the input passes through. Otherwise a round puts repeaters on
# the single-load nets over a limit, in its first session, and repairs each mode with a
# setup miss in a session of its own (flow/mend_last.tcl, which keeps pin swaps); the changed
# nets are routed in at most 30 passes, with the nets of any violations left routed again
# (flow/mend_reroute.tcl), and every mode is reported on the extracted result, in at most
# two rounds. A miss after them, or any hold miss, fails the stage.
# Environment: LEVEL, BUILD_DIR, OPENROAD (the command), THREADS, REPAIR_PASSES.
set -u
out=$BUILD_DIR

run() {
  log=$1; script=$2; shift 2
  echo "$LEVEL $log: running $script ($*), log $out/$log.log"
  start=$(date +%s)
  if env "$@" LEVEL=$LEVEL BUILD_DIR=$out $OPENROAD $script > $out/$log.log 2>&1; then
    echo "$LEVEL $log: done in $(( $(date +%s) - start )) s"
    grep -e "^mend_last:" -e "^mend_reroute:" -e "^timing" -e "^eco: [a-z]*, " $out/$log.log | sed "s/^/$LEVEL /"
  else
    tail -20 $out/$log.log
    echo "$LEVEL $log: FAILED, see $out/$log.log"
    return 1
  fi
}

# Report every mode side by side; list the modes with a setup miss, and count hold misses
report_modes() {
  status=0
  pids=""
  for mode in func capture mbist shift; do
    run last_report_$mode flow/eco.tcl ECO_STEP=report FLOW_MODE=$mode ECO_INPUT=$input \
      ECO_SPEF=$spef > $out/last_report_$mode.out 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait $pid || status=1
  done
  setup_modes=""
  hold_misses=0
  electrical_misses=0
  for mode in func capture mbist shift; do
    cat $out/last_report_$mode.out
    line=$(grep "^timing eco_routed_$mode: setup" $out/last_report_$mode.log)
    slow_hold=$(grep "^timing eco_routed_$mode: hold" $out/last_report_$mode.log)
    if [ -z "$line" ] || [ -z "$slow_hold" ]; then
      echo "$LEVEL last: no timing line in $out/last_report_$mode.log"
      exit 1
    fi
    echo "$line" | grep -q -E "setup WNS -([1-9]|0\.[0-9]*[1-9])" && setup_modes="$setup_modes $mode"
    echo "$line" | grep -q -E "hold WNS -([1-9]|0\.[0-9]*[1-9])" && hold_misses=$((hold_misses + 1))
    echo "$slow_hold" | grep -q -E "hold WNS -([1-9]|0\.[0-9]*[1-9])" && hold_misses=$((hold_misses + 1))
    electrical_misses=$((electrical_misses + $(grep -c "(VIOLATED)" $out/last_report_$mode.log)))
  done
  echo "$LEVEL last: setup misses in:${setup_modes:- none}, $hold_misses hold and $electrical_misses slew or capacitance misses"
  if [ $status -ne 0 ]; then
    echo "$LEVEL last: a report session FAILED"
    exit 1
  fi
}

rm -f $out/last.odb $out/last.spef $out/last_round*.odb $out/last_round*.spef $out/last_round*_nets.txt
input=$out/electrical.odb
spef=$out/electrical.spef
report_modes
round=0
while { [ -n "$setup_modes" ] || [ $electrical_misses -ne 0 ]; } && [ $hold_misses -eq 0 ] && [ $round -lt 2 ]; do
  round=$((round + 1))
  modes=${setup_modes:- func}
  echo "$LEVEL last: round $round repairs$modes"
  changed=$out/last_round${round}_nets.txt
  : > $changed
  round_input=$input
  repeaters=$([ $electrical_misses -ne 0 ] && echo 1 || echo 0)
  for mode in $modes; do
    run last${round}_$mode flow/mend_last.tcl FLOW_MODE=$mode ECO_INPUT=$input ECO_SPEF=$spef \
      ECO_CHANGED=$changed MEND_REPEATERS=$repeaters MEND_OUTPUT=$out/last_round${round}_$mode.odb || exit 1
    repeaters=0
    [ -s $out/last_round${round}_$mode.odb ] && input=$out/last_round${round}_$mode.odb
  done
  if [ "$input" = "$round_input" ]; then
    echo "$LEVEL last: round $round changed nothing"
    break
  fi
  drc=""
  route_input=$input
  attempt=1
  while :; do
    log=last${round}_route_$attempt
    if run $log flow/mend_reroute.tcl MEND_ROUTE_PASSES=30 ECO_INPUT=$route_input MEND_DRC="$drc"; then
      break
    fi
    if [ $attempt -lt 4 ] && grep -q "^mend_reroute: detailed routing left [1-9]" $out/$log.log && [ -s $out/eco_failed.odb ]; then
      drc=$out/last${round}_drc_$attempt.rpt
      cp $out/eco_route_drc.rpt $drc
      mv $out/eco_failed.odb $out/last_round${round}_failed_$attempt.odb
      route_input=$out/last_round${round}_failed_$attempt.odb
      echo "$LEVEL last${round}_route: routing the nets of its violations again"
    else
      exit 1
    fi
    attempt=$((attempt + 1))
  done
  mv $out/eco_routed.odb $out/last_round$round.odb
  input=$out/last_round$round.odb
  spef=$out/last_round$round.spef
  run last${round}_extract flow/eco.tcl ECO_STEP=extract ECO_INPUT=$input ECO_SPEF=$spef || exit 1
  report_modes
done
if [ -n "$setup_modes" ] || [ $hold_misses -ne 0 ] || [ $electrical_misses -ne 0 ]; then
  echo "$LEVEL last: FAILED"
  exit 1
fi
cp $input $out/last.odb
cp $spef $out/last.spef
echo "$LEVEL last: every mode met"
