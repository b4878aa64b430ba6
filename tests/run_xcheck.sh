#!/usr/bin/env bash
# Four-state check of the control outputs after a reset with no traffic
#
# Usage: tests/run_xcheck.sh [NETLIST]
# Without a netlist (or XCHECK_NETLIST) the RTL in RTL_DIR is checked. A netlist
# runs with cell models written from the Liberty files that synthesis read, and
# starts from X like the RTL. The netlist is not read from NETLIST, because the
# Makefile exports that name for the flow.

set -u
cd "$(dirname "$0")/.."

NETLIST=${1:-${XCHECK_NETLIST:-}}
BUILD_DIR=${BUILD_DIR:-build/xcheck}
RTL_DIR=${RTL_DIR:-rtl}
LIBRARIES=${LIBRARIES:-build/synth/libraries.txt}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# Take the simulator and cell model commands from the tool rules
FOUR_STATE_SIM=${FOUR_STATE_SIM:-$(sed -n 's/^SIM *:= *//p' tools/tools.mk)}
CELL_MODELS=${CELL_MODELS:-$(sed -n 's/^CELL_MODELS *:= *//p' tools/tools.mk)}
mkdir -p "$BUILD_DIR"
[ -n "$FOUR_STATE_SIM" ] || fail "no simulator command (SIM) in tools/tools.mk"

files="$BUILD_DIR/files.f"
sim_options=()
if [ -n "$NETLIST" ]; then
  for f in "$NETLIST" "$LIBRARIES"; do
    [ -f "$f" ] || fail "missing $f"
  done
  [ -n "$CELL_MODELS" ] || fail "no cell model command (CELL_MODELS) in tools/tools.mk"

  # Write cell models from the Liberty files, register files aside
  echo "reset_xcheck: cell models from $(grep -vc fakeregfile "$LIBRARIES") Liberty files"
  # shellcheck disable=SC2046
  $CELL_MODELS $(grep -v fakeregfile "$LIBRARIES" | sed 's/^/--lib /') -o "$BUILD_DIR/cells.v" \
    > "$BUILD_DIR/models.log" 2>&1 || fail "cell models failed, see $BUILD_DIR/models.log"

  # Model the other clock gate sizes as the modelled one
  for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$NETLIST" | sort -u); do
    [ "$cell" = ICGx1_ASAP7_75t_L ] && continue
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$cell"
    printf '  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n'
  done > "$BUILD_DIR/clock_gates.v"

  # List the models, the netlist and the testbench
  {
    echo "$BUILD_DIR/cells.v"
    echo "$BUILD_DIR/clock_gates.v"
    ls models/*.v
    echo "$NETLIST"
    echo tb/reset_xcheck_tb.sv
  } > "$files"
  sim_options=(--timescale 1ns/1ps -nospecify)
  echo "reset_xcheck: netlist $NETLIST"
else
  # List the sources, package first
  {
    echo "$RTL_DIR/cc_pkg.sv"
    ls "$RTL_DIR"/*.sv | grep -v "^$RTL_DIR/cc_pkg.sv\$"
    ls models/*.v
    echo tb/reset_xcheck_tb.sv
  } > "$files"
  echo "reset_xcheck: RTL in $RTL_DIR"
fi

echo "four-state reset check of $(wc -l < "$files") files"
log="$BUILD_DIR/reset_xcheck.log"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 $FOUR_STATE_SIM -f "$files" --top reset_xcheck_tb "${sim_options[@]}" +period_ns=0.909 > "$log" 2>&1
status=$?
echo "reset_xcheck: simulation took $(( $(date +%s) - start )) s, exit status $status"
grep -e '^reset_xcheck' -e '^ERROR' -e '^note' "$log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
  echo "1 passed, 0 failed"
else
  echo "exit status $status, see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
