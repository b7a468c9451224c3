#!/usr/bin/env bash
# Detailed route of an ECO, again after a pin without access
set -euo pipefail

revision=$1
level=$2
shift 2
work=build/$revision/$level
rm -f "$work/eco_reroute_pins.txt"
touch "$work/eco_reroute_pins.txt"

# Route, and on a pin without an access point clear its net's wires too
# The router stops at the first such pin (DRT-1231), on nets that the ECO
# did not touch, so each attempt adds one net.
for attempt in 1 2 3 4 5 6; do
  log=$work/logs/eco_route_$attempt.log
  echo "ECO route attempt $attempt, log in $log"
  if "$@" > "$log" 2>&1; then
    grep -E "^Router violations|^Cleared" "$log"
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log"
    echo "ECO route attempt $attempt failed without a pin to clear"
    exit 1
  fi
  echo "ECO route attempt $attempt: pin $pin has no access point"
  echo "$pin" >> "$work/eco_reroute_pins.txt"
done
echo "ECO route failed after 6 attempts"
exit 1
