#!/usr/bin/env bash
# Four-lane derivative sources
#
# Usage: flow/lanes4_source.sh OUT_DIR
# Writes OUT_DIR/rtl (rtl/ with the weights patch and LANES = 4) and OUT_DIR/tb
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

# Set the lane count
# The testbench may not override parameters, so the default of the top level's
# LANES is the only place where the lane count can reach the design.
sed -i 's/^\(  parameter int LANES = \)3$/\14/' "$out/rtl/nautical_cc.sv"
if ! grep -q '^  parameter int LANES = 4$' "$out/rtl/nautical_cc.sv"; then
  echo "lanes4: LANES is not 4 in $out/rtl/nautical_cc.sv"
  exit 1
fi
echo "lanes4: RTL with the weights at LANES = 4 in $out/rtl, testbench in $out/tb"
