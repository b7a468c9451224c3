#!/usr/bin/env bash
# Synchronizer stage clocking check
set -uo pipefail
source checks/verdict.sh

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: checks/sync_stages.sh DATABASE [FAULT]"
  echo "FAIL sync_stages: wrong arguments"
  exit 1
fi
database=$1
fault=${2:-}

# Time on the database's own extraction where it has one
# A final database has its SPEF beside it. Earlier ones are timed on placement estimates, as the
# clock tree stage times them.
parasitics=${PARASITICS:-}
if [ -z "$parasitics" ] && [ -f "${database%.odb}.spef" ]; then
  parasitics=${database%.odb}.spef
fi

judge sync_stages env INPUT="$database" FAULT="$fault" PARASITICS="$parasitics" \
  openroad -exit -no_init -threads "${THREADS:-4}" checks/sync_stages.tcl
