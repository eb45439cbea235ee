#!/usr/bin/env bash
# Implementation targets of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/targets.sh [--bad] [LANE_DB TOP_DB]
LANE_DB is LANE_DIR/final.odb (build/cpr_lane unless given) and TOP_DB is TOP_DIR/final.odb
(build/cpr_top_eco unless given) by default, and the bad case is read from
TOP_DIR/src/tests/cases."
bad=0
arguments=()
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; exit 2 ;;
    *) arguments+=("$argument") ;;
  esac
done
if [ ${#arguments[@]} -eq 2 ]; then
  lane_db=${arguments[0]}
  top_db=${arguments[1]}
elif [ ${#arguments[@]} -eq 0 ]; then
  lane_db=${LANE_DIR:-build/cpr_lane}/final.odb
  top_db=${TOP_DIR:-build/cpr_top_eco}/final.odb
else
  echo "$usage"
  exit 2
fi

echo "targets: lane folder ${LANE_DIR:-build/cpr_lane}, block folder ${TOP_DIR:-build/cpr_top_eco}"
echo "targets: lane $lane_db, block $top_db"
cases=${SOURCE_DIR:-${TOP_DIR:-build/cpr_top_eco}/src}/tests/cases
out=${TARGETS_OUT:-build/targets}
mkdir -p "$out"
if ! command -v openroad >/dev/null 2>&1; then
  echo "targets: FAIL, missing tool openroad"
  exit 1
fi
for database in "$lane_db" "$top_db"; do
  if [ ! -s "$database" ]; then
    echo "targets: FAIL, missing database $database"
    exit 1
  fi
done
if [ "$bad" -eq 1 ]; then
  for file in "$cases/bad_targets.tcl" "$cases/bad_targets.expect"; do
    if [ ! -s "$file" ]; then
      echo "targets: FAIL, missing case $file"
      exit 1
    fi
  done
fi

# Damage copies of both databases for the failing case
if [ "$bad" -eq 1 ]; then
  for level in cpr_lane cpr_top; do
    if [ "$level" = cpr_lane ]; then source_db=$lane_db; else source_db=$top_db; fi
    echo "targets: damaging a copy of $source_db"
    if ! SOURCE_DB=$source_db BAD_DB=$out/bad_$level.odb openroad -no_init -exit \
        "$cases/bad_targets.tcl" > "$out/bad_$level.log" 2>&1; then
      tail -20 "$out/bad_$level.log"
      echo "targets: FAIL, could not damage $source_db"
      exit 1
    fi
    grep "^bad_targets" "$out/bad_$level.log"
  done
  lane_db=$out/bad_cpr_lane.odb
  top_db=$out/bad_cpr_top.odb
fi

# Measure each level
failed=0
declare -A status
for level in cpr_lane cpr_top; do
  log=$out/$level.log
  if [ "$level" = cpr_lane ]; then
    TARGETS_DB=$lane_db openroad -no_init -exit scripts/targets.tcl > "$log" 2>&1
  else
    TARGETS_DB=$top_db TARGETS_LANE_DB=$lane_db openroad -no_init -exit scripts/targets.tcl > "$log" 2>&1
  fi
  status[$level]=$?
  grep -E "^(targets: (reading|cpr_|[0-9])|PASS |FAIL )" "$log"
  if ! grep -q "^targets: done" "$log"; then
    grep -E "Error|FAIL" "$log" | head -5
    echo "targets: FAIL, the $level check did not finish, see $log"
    failed=1
  elif [ "${status[$level]}" -ne 0 ]; then
    failed=1
  fi
done

# A bad run passes only when each planted fault is reported
if [ "$bad" -eq 1 ]; then
  missing=""
  while read -r level text; do
    [ -z "$level" ] && continue
    grep -q "^$text" "$out/$level.log" || missing="$missing [$level: $text]"
  done < <(grep -v '^#' "$cases/bad_targets.expect")
  if [ "$failed" -eq 1 ] && [ -z "$missing" ] && grep -q "^targets: done" "$out/cpr_lane.log" \
      && grep -q "^targets: done" "$out/cpr_top.log"; then
    echo "targets: bad databases failed as expected"
    exit 0
  fi
  echo "targets: FAIL, the bad databases were not reported:$missing"
  exit 1
fi

if [ "$failed" -eq 0 ]; then
  echo "targets: every target met"
else
  echo "targets: some targets missed"
fi
[ "$failed" -eq 0 ]
