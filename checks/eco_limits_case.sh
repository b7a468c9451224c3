#!/usr/bin/env bash
# ECO limits bad input
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: checks/eco_limits_case.sh CASE.tcl BASE.odb"
  echo "       checks/eco_limits_case.sh CASE.txt BASE.txt"
  echo "FAIL eco limits case: wrong arguments"
  exit 1
fi
case_file=$1
base=$2
name=$(basename "$case_file")
name=${name%.*}

# Read the expected outcome from the case's name
# A case named good_* must pass, a case named dump_* must fail before any
# limit is judged, and any other case must fail the limit that its name
# begins with, and no other.
expected=${name%%_*}
limits="gates flops moved clock leaf chains"
if ! [[ " good dump $limits " == *" $expected "* ]]; then
  echo "FAIL eco limits case $name: the name begins with neither good, dump nor a limit ($limits)"
  exit 1
fi
for file in "$case_file" "$base"; do
  if [ ! -f "$file" ]; then
    echo "FAIL eco limits case $name: $file does not exist"
    exit 1
  fi
done
work=build/eco_limits/cases
mkdir -p "$work"
report=$work/$name.rpt
echo "eco_limits case: $name on $base"

# Compare a dump with a base dump
if [[ "$case_file" == *.txt ]]; then
  /usr/bin/python3 checks/eco_limits.py "$base" "$case_file" >"$report" 2>&1
  status=$?

# Apply an edit to a copy of the base and check the copy
else
  eco=$work/$name.odb
  rm -f "$eco"
  start=$(date +%s)
  EDIT="$case_file" EDITED="$eco" INPUT="$base" openroad -exit -no_init -threads 2 checks/eco_limits.tcl \
    >"$work/$name.edit.log" 2>&1
  status=$?
  grep -E '^(eco_limits|eco case|FAIL|Error|\[ERROR)' "$work/$name.edit.log"
  if [ $status -ne 0 ] || [ ! -s "$eco" ] || grep -q -E '^(FAIL|Error|\[ERROR)' "$work/$name.edit.log"; then
    echo "FAIL eco limits case $name: the edit stopped with status $status (log $work/$name.edit.log)"
    exit 1
  fi
  echo "eco_limits case: wrote $eco in $(( $(date +%s) - start )) s"
  WORK_NAME=cases/$name checks/eco_limits.sh "$base" "$eco" "$report" >/dev/null
  status=$?
fi

# Show the limits and the verdict
grep -E '^(eco_limits: limit|eco_limits: chain from [^ ]*:|PASS|FAIL)' "$report"
failed=$(grep -E '^eco_limits: limit .*: exceeded$' "$report" | awk '{print $3}' | tr '\n' ' ' | sed 's/ $//')
checked=$(grep -c -E '^eco_limits: limit ' "$report")
verdict=$(grep -E '^(PASS|FAIL) eco limits' "$report" | tail -n 1)

# Judge the outcome
if [ "$expected" = dump ]; then
  if [ $status -ne 0 ] && [ "$checked" -eq 0 ] && [[ "$verdict" == FAIL* ]]; then
    echo "PASS eco limits case $name: the check fails on the dump"
    exit 0
  fi
  echo "FAIL eco limits case $name: the check judged $checked limits on a dump that cannot be read, with status $status"
  exit 1
fi
if [ "$checked" -ne 6 ]; then
  echo "FAIL eco limits case $name: the check judged $checked of the 6 limits (${verdict:-no verdict})"
  exit 1
fi
if [ "$expected" = good ]; then
  if [ $status -eq 0 ] && [ "$verdict" = "PASS eco limits" ]; then
    echo "PASS eco limits case $name: every limit met"
    exit 0
  fi
  echo "FAIL eco limits case $name: the check failed on a good ECO (${failed:-$verdict})"
  exit 1
fi
if [ $status -ne 0 ] && [ "$failed" = "$expected" ] && [[ "$verdict" == FAIL* ]]; then
  echo "PASS eco limits case $name: the check fails on $expected alone"
  exit 0
fi
echo "FAIL eco limits case $name: expected a failure on $expected alone, the check failed on '${failed:-nothing}' with status $status"
exit 1
