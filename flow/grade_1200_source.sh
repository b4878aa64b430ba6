#!/usr/bin/env bash
# 1,200 MHz grade sources
#
# Usage: flow/grade_1200_source.sh OUT_DIR
# Writes OUT_DIR/rtl (rtl/ with the weights patch and the grade's timing patch,
# at LANES = 3) and OUT_DIR/tb (tb/ with the weights testbench patch).

set -eu
cd "$(dirname "$0")/.."
out=$1
timing_patch=speed/nautical_cc_1200.patch

# Copy the frozen sources
rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out"
cp -r rtl "$out/rtl"
cp -r tb "$out/tb"

# Apply the weights patches
patch -s -p1 -d "$out/rtl" < eco/rtl.patch
patch -s -p1 -d "$out/tb" < eco/tb.patch

# Apply the timing patch, which an empty file leaves out
if [ -s "$timing_patch" ]; then
  patch -s -p1 -d "$out/rtl" < "$timing_patch"
  echo "grade 1200: timing patch applied"
else
  echo "grade 1200: the timing patch is empty"
fi

# Keep the lane count
if ! grep -q '^  parameter int LANES = 3$' "$out/rtl/nautical_cc.sv"; then
  echo "grade 1200: LANES is not 3 in $out/rtl/nautical_cc.sv"
  exit 1
fi
echo "grade 1200: RTL with the weights and the timing patch in $out/rtl, testbench in $out/tb"
