#!/usr/bin/env bash
# =============================================================================
# reset_x_sim.sh   Four-state reset simulation of the full top level
# =============================================================================
# usage: scripts/reset_x_sim.sh [--no-reset] [--rtl DIR] [--work DIR]
#   --no-reset  never assert the port resets. This bad input must fail.
#   --rtl DIR   simulate the RTL in DIR instead of rtl/
#   --work DIR  run folder (default build/cfg/reset_x_sim)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=$ROOT/build/cfg/reset_x_sim
RTL=$ROOT/rtl
MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

DO_RESET="1'b1"
USAGE="usage: $0 [--no-reset] [--rtl DIR] [--work DIR]"
while [ $# -gt 0 ]; do
  case $1 in
    --no-reset) DO_RESET="1'b0"; shift ;;
    --rtl)      [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; RTL=$2; shift 2 ;;
    --work)     [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; BUILD=$2; shift 2 ;;
    *) echo "$USAGE"; exit 2 ;;
  esac
done
[ -f "$RTL/astilbe_tical.sv" ] || { echo "FAIL reset_x_sim: no astilbe_tical.sv in $RTL"; exit 1; }
RTL=$(realpath "$RTL")
BUILD=$(realpath -m "$BUILD")

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL reset_x_sim: $tool not found"; exit 1; }
done

rm -rf "$BUILD"
mkdir -p "$BUILD"
cd "$BUILD"

# RTL with the own SRAM models, and kit models for the clock cells
SOURCES="$RTL/tical_pkg.sv $(ls $RTL/*.sv | grep -v tical_pkg.sv) $RTL/macros/*.sv"

iverilog -g2012 -s reset_x_tb -P reset_x_tb.DO_RESET=$DO_RESET -o reset_x.vvp \
  $ROOT/tests/reset_x/reset_x_tb.sv $SOURCES \
  $MODELS/asap7sc7p5t_{AO,INVBUF,SEQ,SIMPLE}_RVT_*.v > compile.log 2>&1 \
  || { grep -i "error" compile.log | head -20; echo "FAIL reset_x_sim: compile error (compile.log)"; exit 1; }

timeout 600 vvp -n reset_x.vvp > sim.log 2>&1 || true
grep -E "^(PASS|FAIL)|unknown control" sim.log || true

# clk_smp reset against coefficient accesses
iverilog -g2012 -s reset_cross_tb -o reset_cross.vvp \
  $ROOT/tests/reset_x/reset_cross_tb.sv $SOURCES \
  $MODELS/asap7sc7p5t_{AO,INVBUF,SEQ,SIMPLE}_RVT_*.v > compile_cross.log 2>&1 \
  || { grep -i "error" compile_cross.log | head -20; echo "FAIL reset_x_sim: compile error (compile_cross.log)"; exit 1; }

timeout 600 vvp -n reset_cross.vvp > sim_cross.log 2>&1 || true
grep -E "^(PASS|FAIL|reset_cross_tb)" sim_cross.log || true

if grep -q "^PASS reset_x_tb" sim.log && grep -q "^PASS reset_cross_tb" sim_cross.log; then
  echo "PASS reset_x_sim"
  exit 0
fi
echo "FAIL reset_x_sim"
exit 1
