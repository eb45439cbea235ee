#!/bin/sh
# Timing patch on the rerouted level
# Each mode is repaired in a session of its own, on the database that the mode before it
# left, and each mode is then reported in a session of its own.
# Environment: LEVEL, BUILD_DIR, OPENROAD (the command), THREADS, REPAIR_PASSES.
set -u
out=$BUILD_DIR
session() {
  log=$1; shift
  echo "$LEVEL $log: running flow/patch.tcl ($*), log $out/$log.log"
  start=$(date +%s)
  if env "$@" LEVEL=$LEVEL BUILD_DIR=$out $OPENROAD flow/patch.tcl > $out/$log.log 2>&1; then
    echo "$LEVEL $log: done in $(( $(date +%s) - start )) s"
    grep -e "^patch:" -e "^timing" $out/$log.log | sed "s/^/$LEVEL /"
  else
    tail -20 $out/$log.log
    echo "$LEVEL $log: FAILED, see $out/$log.log"
    return 1
  fi
}

# Pins without access
# The router can stop on a pin of a net that the patch did not touch (DRT-1231) when the
# wires beside it are kept. That net's wires are then taken up too, and the mode is
# repaired and routed again, at most three times.
unreachable_nets() {
  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $1
}

rm -f $out/patch.odb $out/patch.spef $out/patch_*.odb $out/patch_*.spef
input=$out/eco.odb
spef=$out/eco_rerouted.spef
for mode in func capture mbist shift; do
  extra=""
  attempt=1
  while :; do
    if session patch_$mode PATCH_STEP=repair FLOW_MODE=$mode PATCH_INPUT=$input PATCH_SPEF=$spef \
        PATCH_EXTRA_NETS="$extra"; then
      break
    fi
    pins=$(unreachable_nets $out/patch_$mode.log)
    if [ -z "$pins" ] || [ $attempt -ge 3 ]; then
      exit 1
    fi
    extra="$extra $(echo $pins | tr ' ' '\n' | sed 's/^/pin:/' | xargs)"
    echo "$LEVEL patch_$mode: routing again without the wires on $pins"
    attempt=$((attempt + 1))
  done
  if [ -s $out/patch_$mode.odb ]; then
    input=$out/patch_$mode.odb
    spef=$out/patch_$mode.spef
  fi
done
cp $input $out/patch.odb
cp $spef $out/patch.spef

# the four reports read the same database, side by side
status=0
pids=""
for mode in func capture mbist shift; do
  session patch_report_$mode PATCH_STEP=report FLOW_MODE=$mode PATCH_INPUT=$out/patch.odb \
    PATCH_SPEF=$out/patch.spef > $out/patch_report_$mode.out 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || status=1
done
for mode in func capture mbist shift; do
  cat $out/patch_report_$mode.out
done
if [ $status -ne 0 ]; then
  echo "$LEVEL patch: a report session FAILED"
  exit 1
fi
test -s $out/patch.odb || { echo "$LEVEL patch: no patch.odb written"; exit 1; }
