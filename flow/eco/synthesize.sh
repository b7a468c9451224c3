#!/usr/bin/env bash
# Synthesis of an ECO revision
set -euo pipefail

revision=$1
level=$2
work=build/$revision/$level/orfs
results=$work/results/asap7/$level/base
mkdir -p "build/$revision/$level/reports"

# Run yosys on the patched tree with the base settings
echo "Synthesizing $level of $revision with $THREADS threads"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$PWD/flow/eco/$level.mk" \
  ECO_TREE="$PWD/build/$revision/tree" \
  WORK_HOME="$PWD/$work" \
  NUM_CORES="$THREADS" \
  DONT_USE_CELLS="$DONT_USE_CELLS" \
  clean_synth "$PWD/$results/1_2_yosys.v"

# Keep the netlist
echo "Copying the netlist of $level of $revision"
cp "$results/1_2_yosys.v" "build/$revision/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "build/$revision/$level/reports/synth_stat.txt"
