#!/usr/bin/env bash
# ECO limits check
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: checks/eco_limits.sh BASE.odb ECO.odb [REPORT]"
  echo "FAIL eco limits: wrong arguments"
  exit 1
fi
base=$1
eco=$2
report=${3:-}

# Keep the whole output in the report
if [ -n "$report" ]; then
  mkdir -p "$(dirname "$report")"
  exec > >(tee "$report") 2>&1
fi

# Name the work folder after the ECO database
work=build/eco_limits/${WORK_NAME:-$(echo "${eco#/}" | sed 's/\.odb$//' | tr -c 'A-Za-z0-9._\n-' '_')}
mkdir -p "$work"
echo "eco_limits: base $base"
echo "eco_limits: ECO $eco"
echo "eco_limits: dumps in $work"

# Dump one database
# A dump counts only when OpenROAD ends without an error and the dump has its
# end line, so a crash or a Tcl error midway never leaves a dump that reads.
dump() {
  local database=$1
  local output=$2
  local log=$output.log
  rm -f "$output"
  if [ ! -f "$database" ]; then
    echo "FAIL eco limits: $database does not exist"
    return 1
  fi
  INPUT="$database" OUTPUT="$output" openroad -exit -no_init -threads 2 checks/eco_limits.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(eco_limits:|FAIL|Error|\[ERROR)' "$log"
  if [ $status -ne 0 ] || grep -q -E '^(FAIL|Error|\[ERROR)' "$log"; then
    echo "FAIL eco limits: the dump of $database stopped with status $status (log $log)"
    return 1
  fi
  if [ ! -s "$output" ] || ! tail -n 1 "$output" | grep -q -P '^end\t'; then
    echo "FAIL eco limits: the dump of $database has no end line (log $log)"
    return 1
  fi
}

start=$(date +%s)
dump "$base" "$work/base.txt" || exit 1
dump "$eco" "$work/eco.txt" || exit 1
echo "eco_limits: dumped both databases in $(( $(date +%s) - start )) s"

# Compare the dumps
/usr/bin/python3 checks/eco_limits.py "$work/base.txt" "$work/eco.txt" 2>&1 | tee "$work/compare.log"
status=${PIPESTATUS[0]}
verdict=$(grep -E '^(PASS|FAIL) eco limits' "$work/compare.log" | tail -n 1)
if [ $status -eq 0 ] && [ "$verdict" = "PASS eco limits" ]; then
  exit 0
fi
if [[ "$verdict" != FAIL* ]]; then
  echo "FAIL eco limits: the comparison stopped with status $status and no verdict"
fi
exit 1
