#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail
source checks/verdict.sh

top_netlist=${TOP_NETLIST:-build/dhe/final/final.v}
slice_netlist=${SLICE_NETLIST:-build/dhe_slice/final/final.v}
# The kit has one set of extraction rules, so one SPEF a level serves both
# corners. A CORNER in a given path is replaced by each corner's name.
top_parasitics=${TOP_PARASITICS:-build/dhe/final/final.spef}
slice_parasitics=${SLICE_PARASITICS:-build/dhe_slice/final/final.spef}
logs=${LOGS:-build/flat_timing}
mkdir -p "$logs"

# Time each mode at each corner in its own session
# With several corners in one session, generated clock latencies and port budgets mix corners.
failed=()
for mode in func shift; do
  for corner in SS FF; do
    echo "flat_timing: $mode at $corner, log in $logs/${mode}_$corner.log"
    if ! JUDGE_LOG=$logs/${mode}_$corner.log judge flat_timing env MODE=$mode CORNER=$corner \
        TOP_NETLIST="$top_netlist" SLICE_NETLIST="$slice_netlist" \
        TOP_PARASITICS="${top_parasitics//CORNER/$corner}" SLICE_PARASITICS="${slice_parasitics//CORNER/$corner}" \
        SDC=constraints/dhe.$mode.sdc sta -no_init -exit checks/flat_timing.tcl; then
      failed+=("$mode $corner")
    fi
  done
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL flat_timing: ${#failed[@]} of 4 sessions failed (${failed[*]})"
  exit 1
fi
echo "PASS flat_timing: setup and hold slack not negative in both modes at SS and FF"
