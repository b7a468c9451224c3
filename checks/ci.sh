#!/usr/bin/env bash
# Integration checks
set -uo pipefail

threads=${THREADS:-4}
python=/usr/bin/python3
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $(( $(date +%s) - start )) s"
  fi
}

# Judge a check of the design as the sign-off judges its own
# A failure is open while signoff/pending lists the key, and a listed key
# that passes fails, so that its row goes.
judged_with_pending() {
  local key=$1
  shift
  local listed=0
  grep -q "^$key[[:space:]]" signoff/pending && listed=1
  if "$@"; then
    if [ $listed -eq 1 ]; then
      echo "ci: $key passes, so its row in signoff/pending must go"
      return 1
    fi
    return 0
  fi
  if [ $listed -eq 1 ]; then
    echo "ci: $key is open, listed in signoff/pending"
    return 0
  fi
  return 1
}

# Pass only when a check fails on its bad input
fails_on() {
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | grep -E '^FAIL' | tail -n 1
  [ $status -ne 0 ] && echo "$output" | grep -q '^FAIL'
}

# Compare regenerated files with the committed ones
generated_unchanged() {
  $python model/tables.py > /dev/null &&
    $python model/vectors.py > /dev/null &&
    git diff --exit-code --stat -- rtl tests/cases
}

# Run sign-off groups, each into its own folder
signoff_only() {
  local level=$1
  local checks=$2
  signoff run "signoff/$level.toml" -j 3 --only "$checks" --out "build/signoff/ci-$level-function" |
    tail -n 25
  return "${PIPESTATUS[0]}"
}

signoff_early() {
  local level=$1
  local database=$2
  signoff run "signoff/$level.toml" -j "$threads" --early "$database" --out "build/signoff/ci-$level-early" |
    tail -n 25
  return "${PIPESTATUS[0]}"
}

# Run both levels' function checks side by side, then report each
both_functions() {
  mkdir -p build/signoff
  signoff_only dhe_slice lock,design,bench,coverage,mutants > build/signoff/ci-dhe_slice-function.txt 2>&1 &
  local slice=$!
  signoff_only dhe lock,design,bench,coverage,mutants > build/signoff/ci-dhe-function.txt 2>&1 &
  local engine=$!
  wait $slice
  local slice_status=$?
  wait $engine
  local engine_status=$?
  echo "ci: slice function:"
  cat build/signoff/ci-dhe_slice-function.txt
  echo "ci: engine function:"
  cat build/signoff/ci-dhe-function.txt
  [ $slice_status -eq 0 ] && [ $engine_status -eq 0 ]
}

# Function
step "generated tables and vectors are current" generated_unchanged
step "slice and engine function (lock, design, bench, coverage, mutants)" both_functions
step "four-state reset on the RTL" checks/four_state.sh
step "four-state reset with an unreset egress register" fails_on env WORK_NAME=case_rtl \
  RTL_PATCH=tests/cases/four_state/egress_unreset_head.patch checks/four_state.sh

# Slice flow through placement
step "slice flow through detailed placement" make THREADS="$threads" dhe_slice-detail_place
step "slice floorplan check" checks/floorplan.sh dhe_slice build/dhe_slice/6_power.odb \
  "outline utilization macros pins bands supply"
step "slice placement check" checks/floorplan.sh dhe_slice build/dhe_slice/8_detail_place.odb \
  "macros pins scan"
step "slice region density at floorplan" judged_with_pending region_density \
  checks/floorplan.sh dhe_slice build/dhe_slice/7_stitch.odb density
step "slice scan shift, with its bad inputs" /usr/bin/python3 checks/scan_shift.py dhe_slice
step "slice early sign-off" signoff_early dhe_slice build/dhe_slice/8_detail_place.odb

# Top on its synthesized netlist
step "engine synthesis" make THREADS="$threads" dhe-synth
step "engine early sign-off" signoff_early dhe build/dhe/1_synth.v
step "four-state reset on the engine netlist" checks/four_state.sh build/dhe/1_synth.v
step "engine lane stages" checks/lane_stages.sh build/dhe/1_synth.v
for fault in tests/cases/lane_stages/*.tcl; do
  step "engine lane stages with $(basename "$fault" .tcl)" fails_on checks/lane_stages.sh build/dhe/1_synth.v "$fault"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
