#!/usr/bin/env bash
# Build and run the top-level testbench

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/bench}
PERIOD_NS=0.909
# Take the four-state simulator command from the tool rules
FOUR_STATE_SIM=${FOUR_STATE_SIM:-$(sed -n 's/^SIM *:= *//p' tools/tools.mk)}
FOUR_STATE_RUNS=${FOUR_STATE_RUNS-"+test=workload"}

RUNS=(
  "+test=workload"
  "+test=quadrants"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=gaps"
  "+test=registers"
  "+test=reset_traffic"
  "+test=reset_access"
  "+test=framing"
  "+test=degenerate"
  "+test=idle_reset"
  "+test=credits"
)

mkdir -p "$BUILD_DIR"
passed=0
failed=0

# List the sources, package first
files="$BUILD_DIR/files.f"
{
  echo rtl/cc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/cc_pkg.sv$'
  ls models/*.v
  echo tb/nautical_cc_tb.sv
} > "$files"
for f in $(cat "$files"); do
  if [ ! -f "$f" ]; then
    echo "missing source $f"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "sources: $(wc -l < "$files") files"

# Build with Verilator
echo "building the testbench in Verilator"
start=$(date +%s)
if ! verilator --binary --timing -j "$(nproc)" -Wno-fatal -Wno-lint -Wno-style \
    --top-module nautical_cc_tb -Mdir "$BUILD_DIR/obj" -o bench -f "$files" \
    > "$BUILD_DIR/build.log" 2>&1; then
  grep -m 20 '%Error' "$BUILD_DIR/build.log"
  echo "build failed, see $BUILD_DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run every entry once, the clock period last
total_ms=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD_DIR/${name//[=,]/_}.log"
  start_ms=$(date +%s%3N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD_DIR/obj/bench" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s%3N) - start_ms ))
  total_ms=$(( total_ms + elapsed ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$(( passed + 1 ))
    verdict=PASS
  else
    failed=$(( failed + 1 ))
    verdict=FAIL
  fi
  printf '%-26s %s  %6d ms  %s\n' "$name" "$verdict" "$elapsed" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')"
  [ $verdict = FAIL ] && grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
done
echo "Verilator runs took $(( total_ms / 1000 )).$(printf '%03d' $(( total_ms % 1000 ))) s together (limit 40 s)"
if [ $total_ms -ge 40000 ]; then
  echo "runs exceed the 40 s budget"
  failed=$(( failed + 1 ))
fi

# Four-state runs
if [ -n "$FOUR_STATE_RUNS" ] && [ -z "$FOUR_STATE_SIM" ]; then
  echo "no simulator command (SIM) in tools/tools.mk"
  failed=$(( failed + 1 ))
  FOUR_STATE_RUNS=""
fi
for run in $FOUR_STATE_RUNS; do
  name="four-state ${run#+}"
  log="$BUILD_DIR/four_state_${run//[+=]/_}.log"
  start_ms=$(date +%s%3N)
  # shellcheck disable=SC2086
  timeout 900 $FOUR_STATE_SIM -f "$files" --top nautical_cc_tb $run +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s%3N) - start_ms ))
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$(( passed + 1 ))
    verdict=PASS
  else
    failed=$(( failed + 1 ))
    verdict=FAIL
  fi
  printf '%-26s %s  %6d ms  last line: %s\n' "$name" "$verdict" "$elapsed" "$last"
  [ $verdict = FAIL ] && grep -m 5 -i -e '^ERROR' -e 'error' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
