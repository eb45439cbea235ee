#!/bin/sh
# Timing ECO: one OpenROAD session for each step of flow/eco.tcl
# Each mode is repaired in a session of its own, on the database of the mode before it,
# then the level is routed again, and each mode is reported in a session of its own.
# Environment: LEVEL, BUILD_DIR, OPENROAD (the command), THREADS, REPAIR_PASSES.
set -u
out=$BUILD_DIR
session() {
  log=$1; shift
  echo "$LEVEL $log: running flow/eco.tcl ($*), log $out/$log.log"
  start=$(date +%s)
  if env "$@" LEVEL=$LEVEL BUILD_DIR=$out $OPENROAD flow/eco.tcl > $out/$log.log 2>&1; then
    echo "$LEVEL $log: done in $(( $(date +%s) - start )) s"
    grep -e "^eco:" -e "^timing" $out/$log.log | sed "s/^/$LEVEL /"
  else
    tail -20 $out/$log.log
    echo "$LEVEL $log: FAILED, see $out/$log.log"
    return 1
  fi
}
rm -f $out/eco.odb $out/eco_changed_*.txt
input=$out/route.odb
first=1
for mode in func capture mbist shift; do
  session eco_$mode ECO_STEP=repair FLOW_MODE=$mode ECO_INPUT=$input ECO_FIRST=$first || exit 1
  input=$out/eco_$mode.odb
  first=0
done
session eco_route ECO_STEP=route FLOW_MODE=func ECO_INPUT=$input || exit 1
# the four reports read the same database, side by side
status=0
pids=""
for mode in func capture mbist shift; do
  session eco_report_$mode ECO_STEP=report FLOW_MODE=$mode > $out/eco_report_$mode.out 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || status=1
done
for mode in func capture mbist shift; do
  cat $out/eco_report_$mode.out
done
if [ $status -ne 0 ]; then
  echo "$LEVEL eco: a report session FAILED"
  exit 1
fi
test -s $out/eco.odb || { echo "$LEVEL eco: no eco.odb written"; exit 1; }
