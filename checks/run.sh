#!/usr/bin/env bash
# Project checks beside sign-off
set -uo pipefail

passed=0
failed=0
failures=()
not_run=()
failing_keys=()
run_keys=()

# Tell whether signoff/pending lists a check's key
listed() {
  grep -q "^$1[[:space:]]" signoff/pending
}

# Run one step
# A check of the design is keyed by the first word of its name. Its failure is open, not
# failed, while signoff/pending lists the key, as the sign-off treats its own checks.
step() {
  local name=$1
  shift
  local key=${name%% *}
  echo "checks: $name"
  if [ "$1" != "fails_on" ]; then
    run_keys+=("$key")
  fi
  if "$@"; then
    passed=$((passed + 1))
  elif [ "$1" != "fails_on" ] && listed "$key"; then
    failing_keys+=("$key")
    echo "checks: $name is open, listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Pass only when the check fails on the bad input
fails_on() {
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | grep -E '^FAIL' | tail -n 1
  if [ $status -ne 0 ] && echo "$output" | grep -q '^FAIL'; then
    echo "checks: the bad input was caught"
    return 0
  fi
  echo "checks: FAIL the bad input was not caught (status $status)"
  return 1
}

# Pick the latest build product that exists
latest() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "$file"
      return
    fi
  done
}

# Count a check that cannot run as failed unless its key is listed
skip() {
  local key=${1%% *}
  run_keys+=("$key")
  not_run+=("$1: needs $2")
  echo "checks: $1 not run, it needs $2"
  if listed "$key"; then
    failing_keys+=("$key")
  else
    failed=$((failed + 1))
    failures+=("$1 (not run)")
  fi
}

# Bad inputs
step "slvt_share on a netlist with 40% SLVT" fails_on checks/slvt_share.sh dhe_slice tests/cases/slvt_share/slvt_heavy.v
step "slvt_share on a netlist with a foreign cell" fails_on checks/slvt_share.sh dhe_slice tests/cases/slvt_share/unknown_cell.v
step "ir_sum on reports that add to 2.66% on VDD" fails_on checks/ir_sum.sh \
  tests/cases/ir_sum/slice_report.json tests/cases/ir_sum/top_report.json
step "ir_sum on a top report without VSS" fails_on checks/ir_sum.sh \
  tests/cases/ir_sum/slice_report.json tests/cases/ir_sum/top_no_vss.json
step "ir_sum on a spread top log without VSS" fails_on checks/ir_sum.sh \
  tests/cases/ir_sum/slice_report.json tests/cases/ir_sum/top_report.json tests/cases/ir_sum/top_spread_no_vss.log
step "ir_sum on a spread top log that adds to 2.72% on VDD" fails_on checks/ir_sum.sh \
  tests/cases/ir_sum/slice_report.json tests/cases/ir_sum/top_report.json tests/cases/ir_sum/top_spread_over.log
step "four_state on a netlist with an unreset valid" fails_on env WORK_NAME=case checks/four_state.sh \
  tests/cases/four_state/dhe_unreset_valid.v
step "four_state on the RTL with an unreset egress register" fails_on env WORK_NAME=case_rtl \
  RTL_PATCH=tests/cases/four_state/egress_unreset_head.patch checks/four_state.sh
step "flat_timing on a two-level hold miss" fails_on env LOGS=build/flat_timing/case \
  TOP_NETLIST=tests/cases/flat_timing/top.v SLICE_NETLIST=tests/cases/flat_timing/slice.v \
  TOP_PARASITICS=tests/cases/flat_timing/top.spef SLICE_PARASITICS=tests/cases/flat_timing/slice.spef \
  checks/flat_timing.sh

# Four-state reset on the RTL and on the latest top netlist
step "four_state on the RTL" checks/four_state.sh
if [ -f build/dhe/final/final.v ] && [ -f build/dhe_slice/final/final.v ]; then
  step "four_state on the final netlists" checks/four_state.sh build/dhe/final/final.v build/dhe_slice/final/final.v
elif [ -f build/dhe/1_synth.v ]; then
  step "four_state on the top's synthesized netlist" checks/four_state.sh build/dhe/1_synth.v
else
  skip "four_state on a netlist" "build/dhe/1_synth.v or build/dhe/final/final.v"
fi

# SLVT share of each level
for level in dhe_slice dhe; do
  input=$(latest build/$level/final/final.odb build/$level/8_detail_place.odb build/$level/1_synth.v)
  if [ -n "$input" ]; then
    step "slvt_share of $level" checks/slvt_share.sh $level "$input"
  else
    skip "slvt_share of $level" "build/$level/1_synth.v or a later database"
  fi
done

# Scan shift through every chain, with its bad inputs
for level in dhe_slice dhe; do
  database=$(latest build/$level/final/final.odb build/$level/7_stitch.odb)
  if [ -n "$database" ]; then
    step "scan_shift of $level" /usr/bin/python3 checks/scan_shift.py $level --database "$database"
  else
    skip "scan_shift of $level" "build/$level/7_stitch.odb or a later database"
  fi
done

# Slice utilization and region density, and top channels, at floorplan
# Region density counts the cells at floorplan where the global placer puts them.
if [ -f build/dhe_slice/6_power.odb ]; then
  step "utilization of dhe_slice" checks/floorplan.sh dhe_slice build/dhe_slice/6_power.odb utilization
else
  skip "utilization of dhe_slice" "build/dhe_slice/6_power.odb"
fi
if [ -f build/dhe_slice/7_stitch.odb ]; then
  step "region_density of dhe_slice" checks/floorplan.sh dhe_slice build/dhe_slice/7_stitch.odb density
else
  skip "region_density of dhe_slice" "build/dhe_slice/7_stitch.odb"
fi
if [ -f build/dhe/6_power.odb ]; then
  step "channel_width of dhe" checks/floorplan.sh dhe build/dhe/6_power.odb macros
else
  skip "channel_width of dhe" "build/dhe/6_power.odb"
fi

# Lane stages of the top
input=$(latest build/dhe/final/final.odb build/dhe/8_detail_place.odb build/dhe/1_synth.v)
if [ -n "$input" ]; then
  step "lane_stages of dhe" checks/lane_stages.sh "$input"
  for fault in tests/cases/lane_stages/*.tcl; do
    step "lane_stages with $(basename "$fault" .tcl)" fails_on checks/lane_stages.sh "$input" "$fault"
  done
else
  skip "lane_stages of dhe" "build/dhe/1_synth.v or a later database"
fi

# Synchronizer stages of the top, from its clock tree on
input=$(latest build/dhe/final/final.odb build/dhe/12_eco.odb build/dhe/11_detail_route.odb \
  build/dhe/10_global_route.odb build/dhe/9_clock_tree.odb)
if [ -n "$input" ]; then
  step "sync_stages of dhe" checks/sync_stages.sh "$input"
  for fault in tests/cases/sync_stages/*.tcl; do
    step "sync_stages with $(basename "$fault" .tcl)" fails_on checks/sync_stages.sh "$input" "$fault"
  done
else
  skip "sync_stages of dhe" "build/dhe/9_clock_tree.odb or a later database"
fi

# ECO limits cases on the routed slice
if [ -f build/dhe_slice/final/final.odb ]; then
  for case in tests/cases/eco_limits/*.tcl tests/cases/eco_limits/dumps/{good,flops,dump}_*.txt; do
    step "eco_limits_cases $(basename "$case")" checks/eco_limits_case.sh "$case" build/dhe_slice/final/final.odb
  done
else
  skip "eco_limits_cases" "build/dhe_slice/final/final.odb"
fi

# ECO limits and scan shift of each revision against its base
for pair in eco1:dhe_slice eco2:dhe; do
  revision=${pair%%:*}
  level=${pair##*:}
  if [ -f build/$revision/$level/final/final.odb ] && [ -f build/$level/final/final.odb ]; then
    step "eco_limits of $revision" checks/eco_limits.sh build/$level/final/final.odb \
      build/$revision/$level/final/final.odb build/$revision/$level/reports/eco_limits.rpt
    step "scan_shift of $revision $level" /usr/bin/python3 checks/scan_shift.py $level \
      --database build/$revision/$level/final/final.odb --report build/$revision/$level/reports/scan_chains.rpt \
      --no-faults
  else
    skip "eco_limits of $revision" "build/$revision/$level/final/final.odb and its base"
  fi
done

# IR drop of each top with the slices' current spread along their supply pins
# It stands in for sign-off's ir item of the top (checks/ir_spread.py says
# why), on the instance powers of the revision's sign-off run. Its bad input
# runs with it.
for pair in dhe:build/dhe eco1_dhe:build/eco1/dhe eco2_dhe:build/eco2/dhe; do
  name=${pair%%:*}
  top=${pair##*:}
  power=build/signoff/$name/power/instances.tsv
  if [ -f $top/final/final.odb ] && [ -f $power ]; then
    step "ir_spread of $name" checks/ir_spread.sh $top/final/final.odb $power signoff/$name.toml \
      build/ir_spread/$name
  else
    skip "ir_spread of $name" "$top/final/final.odb and $power"
  fi
done

# IR drop of both levels together
slice_report=${SLICE_REPORT:-build/signoff/dhe_slice/report.json}
top_report=${TOP_REPORT:-build/signoff/dhe/report.json}
top_spread=build/ir_spread/dhe/ir_spread.log
if [ -f "$slice_report" ] && [ -f "$top_report" ] && [ -f $top_spread ]; then
  step "ir_sum" checks/ir_sum.sh "$slice_report" "$top_report" $top_spread
else
  skip "ir_sum" "whole sign-off runs of both levels in $slice_report and $top_report, and $top_spread"
fi

# Flat timing of the final netlists
needed=(build/dhe/final/final.v build/dhe_slice/final/final.v build/dhe/final/final.spef
  build/dhe_slice/final/final.spef)
missing=$(for file in "${needed[@]}"; do [ -f "$file" ] || echo "$file"; done)
if [ -z "$missing" ]; then
  step "flat_timing" checks/flat_timing.sh
else
  skip "flat_timing" "$(echo $missing)"
fi

# Flat timing of each revision's final netlists
# ECO 1 is its slice under the base top's layout, ECO 2 its top over the base slice.
for pair in eco1:build/eco1/dhe:build/eco1/dhe_slice eco2:build/eco2/dhe:build/dhe_slice; do
  IFS=: read -r revision top slice <<< "$pair"
  needed=($top/final/final.v $slice/final/final.v $top/final/final.spef $slice/final/final.spef)
  missing=$(for file in "${needed[@]}"; do [ -f "$file" ] || echo "$file"; done)
  if [ -z "$missing" ]; then
    step "flat_timing_$revision" env LOGS=build/$revision/flat_timing \
      TOP_NETLIST=$top/final/final.v SLICE_NETLIST=$slice/final/final.v \
      TOP_PARASITICS=$top/final/final.spef SLICE_PARASITICS=$slice/final/final.spef \
      checks/flat_timing.sh
  else
    skip "flat_timing_$revision" "$(echo $missing)"
  fi
done

# Fail a listed key under which nothing fails
for key in $(printf '%s\n' "${run_keys[@]}" | sort -u); do
  if listed "$key" && ! printf '%s\n' "${failing_keys[@]}" | grep -qx "$key"; then
    failed=$((failed + 1))
    failures+=("$key passes, so its row in signoff/pending must go")
  fi
done

echo "checks: failed: ${failures[*]:-none}"
echo "checks: open: $(printf '%s\n' "${failing_keys[@]}" | sort -u | tr '\n' ' ')"
echo "checks: not run: ${#not_run[@]}"
for line in "${not_run[@]}"; do
  echo "checks:   $line"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
