#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
#
# Usage: tests/run_scan_shift.sh [NETLIST [+PLUSARG ..]]
# Every chain is shifted twice, first with both resets held, then with both
# released, and a chain passes only if it passes in both.
# NETLIST defaults to build/flow/3_place.v. Plusargs go to the testbench ahead
# of the lengths, so +length0=N or +invert0=1 overrides what the stitch log says.

set -u
cd "$(dirname "$0")/.."

NETLIST=${1:-build/flow/3_place.v}
shift || true
BUILD_DIR=${BUILD_DIR:-build/scan_shift}
STITCH_LOG=${STITCH_LOG:-$(dirname "$NETLIST")/logs/3_2_scan_stitch.log}
LIBRARIES=${LIBRARIES:-build/synth/libraries.txt}
CHAINS=9

# Take the simulator and cell model commands from the tool rules
SIM=${SIM:-$(sed -n 's/^SIM *:= *//p' tools/tools.mk)}
CELL_MODELS=${CELL_MODELS:-$(sed -n 's/^CELL_MODELS *:= *//p' tools/tools.mk)}

fail() {
  echo "$1"
  echo "0 passed, $CHAINS failed"
  exit 1
}

mkdir -p "$BUILD_DIR"
for f in "$NETLIST" "$STITCH_LOG" "$LIBRARIES"; do
  [ -f "$f" ] || fail "missing $f"
done
[ -n "$SIM" ] && [ -n "$CELL_MODELS" ] || fail "no SIM or CELL_MODELS in tools/tools.mk"

# Write cell models from the Liberty files that synthesis read, register files
# aside. The clock gate has no function in Liberty and comes from models/.
echo "scan_shift: cell models from $(grep -vc fakeregfile "$LIBRARIES") Liberty files"
# shellcheck disable=SC2046
$CELL_MODELS $(grep -v fakeregfile "$LIBRARIES" | sed 's/^/--lib /') -o "$BUILD_DIR/cells.v" \
  > "$BUILD_DIR/models.log" 2>&1 || fail "cell models failed, see $BUILD_DIR/models.log"

# Model every other clock gate size as the modelled one, since they differ
# only in drive strength and threshold voltage
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$NETLIST" | sort -u); do
  [ "$cell" = ICGx1_ASAP7_75t_L ] && continue
  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$cell"
  printf '  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n'
done > "$BUILD_DIR/clock_gates.v"

# Read each chain's length from the stitch log
lengths=()
total=0
for chain in $(seq 0 $(( CHAINS - 1 ))); do
  length=$(sed -n "s/^Scan stitch: chain $chain on [a-z_]* *\([0-9]*\) flops.*/\1/p" "$STITCH_LOG" | tail -n 1)
  [ -n "$length" ] || fail "no length for chain $chain in $STITCH_LOG"
  lengths+=("+length$chain=$length")
  total=$(( total + length ))
done
echo "scan_shift: lengths ${lengths[*]}"

# Check the lengths against the scan flops of the netlist
flops=$(grep -c -E '^ *SDF[A-Za-z0-9_]* ' "$NETLIST")
[ "$flops" -eq "$total" ] || fail "the chains hold $total flops, the netlist $flops scan flops"
echo "scan_shift: $flops scan flops in $NETLIST"

# Simulate the shift
files="$BUILD_DIR/files.f"
{
  echo "$BUILD_DIR/cells.v"
  echo "$BUILD_DIR/clock_gates.v"
  ls models/*.v
  echo "$NETLIST"
  echo tb/scan_shift_tb.sv
} > "$files"
log="$BUILD_DIR/scan_shift.log"
echo "scan_shift: simulating, log in $log"
start=$(date +%s)
# shellcheck disable=SC2086
timeout 1800 $SIM -f "$files" --top scan_shift_tb --timescale 1ns/1ps -nospecify "$@" "${lengths[@]}" > "$log" 2>&1
status=$?
echo "scan_shift: simulation took $(( $(date +%s) - start )) s, exit status $status"
grep -e '^scan_shift: [0-9]* of' -e '^scan_shift: resets' -e '^ERROR' "$log" | head -n 40

# Count the chains that pass with the resets held and with them released
chain_failed=()
for resets in held released; do
  for chain in $(seq 0 $(( CHAINS - 1 ))); do
    line=$(grep -m 1 "^chain $chain, resets $resets:" "$log")
    echo "${line:-chain $chain, resets $resets: no result, FAIL}"
    [[ "$line" == *" PASS" ]] || chain_failed[chain]=1
  done
done
passed=$(( CHAINS - ${#chain_failed[@]} ))
failed=$(( CHAINS - passed ))
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  [ $failed -eq 0 ] && failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
