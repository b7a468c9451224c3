#!/usr/bin/env bash
# Route repair stage of a level (flow/scripts/route_repair.tcl)
# Usage: route_repair.sh WORK INPUT VIOLATIONS COMMAND...
#
# The stage writes WORK/11_detail_route.odb, which the level's later stages
# read. INPUT is the database that it repairs, and VIOLATIONS the router's
# violation report of that database, or "none".
#
# With INPUT equal to WORK/11_detail_route.odb the stage repairs the route
# stage's database in place. It then keeps the route's own database as
# WORK/11_detail_route_unrepaired.odb and always starts from that copy: the
# database in place is copied there first unless its sha256 is the one that
# this stage wrote last (WORK/route_repair.sha256), that is, whenever the
# route stage has written it since.
#
# The router stops at a pin without an access point (DRT-1231), on nets that
# the repair did not touch; each attempt then adds that pin's net to the
# nets cleared in the first round (WORK/route_repair_pins.txt).
set -euo pipefail

work=$1
input=$2
violations=$3
shift 3
routed=$work/11_detail_route.odb
mark=$work/route_repair.sha256
if [ "$input" = "$routed" ]; then
  input=$work/11_detail_route_unrepaired.odb
  if [ -f "$mark" ] && [ -f "$input" ] && sha256sum --status -c "$mark"; then
    echo "The routed database in place is this stage's last output; repairing $input again"
  else
    cp "$routed" "$input"
    echo "Kept the route stage's database as $input"
  fi
fi
if [ ! -f "$input" ]; then
  echo "no database $input to repair"
  exit 1
fi

pins=$work/route_repair_pins.txt
: > "$pins"
output=$work/11_detail_route_repair.odb
for attempt in 1 2 3 4 5 6; do
  log=$work/logs/route_repair_$attempt.log
  echo "Route repair attempt $attempt, log in $log"
  if env REPAIR_WORK="$work" REPAIR_INPUT="$input" REPAIR_VIOLATIONS="$violations" \
      REPAIR_PINS="$pins" REPAIR_OUTPUT="$output" "$@" > "$log" 2>&1; then
    grep -E "^Round|^Cleared" "$log"
    mv "$output" "$routed"
    sha256sum "$routed" > "$mark"
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log"
    echo "Route repair attempt $attempt failed without a pin to clear"
    exit 1
  fi
  echo "Route repair attempt $attempt: pin $pin has no access point"
  echo "$pin" >> "$pins"
done
echo "Route repair failed after 6 attempts"
exit 1
