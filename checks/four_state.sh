#!/usr/bin/env bash
# ==========================================================================
# four_state.sh   Four-state reset check of dedup_top in Icarus
# ==========================================================================
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=${XSTATE_TB:-tests/xstate_tb.sv}
OUT=${XSTATE_OUT:-build/tb/four_state}
mkdir -p "$OUT"

# Build
if ! iverilog -g2012 -o "$OUT/xstate.vvp" -s xstate_tb "$BENCH" rtl/*.sv \
     tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$CELLS" > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "FOUR-STATE FAIL: the bench did not build"
  exit 1
fi

# Run
timeout 900 vvp -n "$OUT/xstate.vvp" > "$OUT/run.log" 2>&1
status=$?
grep -E "XSTATE" "$OUT/run.log" | head -12
if [ $status -ne 0 ] || ! grep -q "^XSTATE PASS" "$OUT/run.log" || grep -q "XSTATE FAIL" "$OUT/run.log"; then
  echo "FOUR-STATE FAIL (exit $status), log in $OUT/run.log"
  exit 1
fi
echo "FOUR-STATE PASS"
