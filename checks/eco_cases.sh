#!/usr/bin/env bash
# ECO revision test cases
set -uo pipefail

revision=${1:-}
shift
tests=("$@")
tree=build/$revision/tree
work=build/$revision/cases
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
threads=${THREADS:-3}

fail() {
  echo "FAIL eco_cases: $1"
  exit 1
}

# Check the arguments and inputs
if [ -z "$revision" ] || [ ${#tests[@]} -eq 0 ]; then
  fail "usage: checks/eco_cases.sh REVISION TEST..."
fi
if [ ! -f "$tree/tb/dhe_tb.sv" ] || [ ! -d "$tree/rtl/slice" ] || [ ! -d "$tree/rtl/top" ]; then
  fail "$tree holds no patched RTL and testbench (make $revision-tree)"
fi
for test in "${tests[@]}"; do
  if [ ! -f "tests/cases/$test/sizes.hex" ]; then
    fail "tests/cases/$test has no vectors"
  fi
done
if ! command -v verilator > /dev/null; then
  fail "verilator is not installed"
fi
mkdir -p "$work"

# Copy the kit's SRAM model
# The stock fakeram ORs each write into the old word, so the copy writes the word itself.
echo "eco_cases: kit SRAM model into $work"
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"; then
  fail "the fakeram write in $kit/fakeram_256x128.v was not found to correct"
fi

# Build the patched testbench on an RTL tree
# The options follow the sign-off's bench build. The clock gate comes from the scan cell
# models, whose clock gate is written from the cell's Liberty function.
build() {
  local name=$1
  local rtl=$2
  local folder=$work/$name
  echo "eco_cases: building the bench on $rtl, log in $folder/build.log"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --cc --main --exe --build -j "$threads" --prefix Vbench --top-module dhe_tb -o bench \
      --output-groups 3 --output-split-cfuncs 1000 --Mdir "$folder/obj" \
      -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
      "$work/fakeram_256x128.v" checks/scan_cells.v \
      $(ls "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv) "$tree/tb/dhe_tb.sv" \
      > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    fail "the bench on $rtl did not build"
  fi
}

build patched "$tree/rtl"
build base rtl

# Run one test on one build and give its verdict line
run() {
  local name=$1
  local test=$2
  local log=$work/$name/${test//\//_}.log
  local start=$SECONDS
  timeout 900 "$work/$name/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=0.889 > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="no verdict (status $status)"
  fi
  echo "$verdict after $((SECONDS - start)) s"
}

# Expect each test to pass on the patched RTL and fail on the base RTL
missed=()
for test in "${tests[@]}"; do
  echo "eco_cases: $test on the $revision RTL"
  verdict=$(run patched "$test")
  echo "eco_cases: $test on the $revision RTL: $verdict"
  if [[ "$verdict" != "BENCH PASS "* ]]; then
    missed+=("$test does not pass on the $revision RTL")
  fi

  echo "eco_cases: $test on the base RTL"
  verdict=$(run base "$test")
  echo "eco_cases: $test on the base RTL: $verdict"
  if [[ "$verdict" != "BENCH FAIL "* ]]; then
    missed+=("$test does not fail on the base RTL")
  fi
done

if [ ${#missed[@]} -ne 0 ]; then
  for text in "${missed[@]}"; do
    echo "eco_cases: $text"
  done
  fail "${#missed[@]} of $((2 * ${#tests[@]})) expectations unmet for $revision"
fi
echo "PASS eco_cases: each of the ${#tests[@]} tests passes on the $revision RTL and fails on the base RTL"
