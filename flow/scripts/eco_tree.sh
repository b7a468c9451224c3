#!/usr/bin/env bash
# Patched tree of an ECO revision
set -euo pipefail

revision=$1
tree=build/$revision/tree

# Copy the frozen RTL and testbench
echo "Copying the frozen RTL and testbench for $revision"
rm -rf "$tree"
mkdir -p "$tree"
cp -r rtl tb "$tree"

# Apply the revision's patch
echo "Applying eco/$revision.patch"
patch -p1 -d "$tree" --forward --no-backup-if-mismatch < "eco/$revision.patch"
