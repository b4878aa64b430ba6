#!/usr/bin/env bash
# Tall outline sources
#
# Usage: flow/tall_source.sh OUT_DIR
# Writes OUT_DIR/rtl (rtl/ with the weights patch, at LANES = 3) and OUT_DIR/tb
# (tb/ with the weights testbench patch).

set -eu
cd "$(dirname "$0")/.."
out=$1

# Copy the frozen sources
rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out"
cp -r rtl "$out/rtl"
cp -r tb "$out/tb"

# Apply the weights patches
patch -s -p1 -d "$out/rtl" < eco/rtl.patch
patch -s -p1 -d "$out/tb" < eco/tb.patch

# Keep the lane count
if ! grep -q '^  parameter int LANES = 3$' "$out/rtl/nautical_cc.sv"; then
  echo "tall: LANES is not 3 in $out/rtl/nautical_cc.sv"
  exit 1
fi
echo "tall: RTL with the weights patch in $out/rtl, testbench in $out/tb"
