#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh   Scan shift simulation of a placed or routed database
# =============================================================================
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
THREADS=4
NETLIST_TIMEOUT=300
BUILD_TIMEOUT=900
# Beside other checks the routed netlist's simulation ran 542 to 671 s
# (route19, chains of up to 2,766 flops)
SIM_TIMEOUT=1800

ODB=""
RUN=""

# A broken chain loses its middle flop in the simulated netlist only. It is
# the bad input that must fail.
BREAK_CHAIN=""
USAGE="usage: $0 [--break-chain K] [--work DIR] ODB"
while [ $# -gt 0 ]; do
  case $1 in
    --break-chain) [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; BREAK_CHAIN=$2; shift 2 ;;
    --work)        [ $# -ge 2 ] || { echo "$USAGE"; exit 2; }; RUN=$2; shift 2 ;;
    -*)            echo "$USAGE"; exit 2 ;;
    *)             ODB=$1; shift ;;
  esac
done
[ -n "$ODB" ] || { echo "$USAGE"; exit 2; }
if [ -n "$BREAK_CHAIN" ] && ! [[ $BREAK_CHAIN =~ ^[0-7]$ ]]; then
  echo "FAIL scan_shift: --break-chain takes a chain number 0 to 7"
  exit 2
fi

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
for tool in openroad verilator timeout make c++ perl; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$ODB" ] || fail "database $ODB not found"
ODB=$(realpath "$ODB")
CELL_MODELS=""
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls $MODELS/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [ -n "$model" ] || fail "no $group cell model in $MODELS"
  CELL_MODELS="$CELL_MODELS $model"
done
SRAM_MODELS=$(ls $ROOT/rtl/macros/*.sv 2> /dev/null)
[ -n "$SRAM_MODELS" ] || fail "no SRAM models in rtl/macros"
TESTBENCH=$ROOT/tests/scan/scan_shift_tb.sv
[ -f "$TESTBENCH" ] || fail "$TESTBENCH not found"

if [ -z "$RUN" ]; then
  RUN=$ROOT/build/scan/shift
  [ -z "$BREAK_CHAIN" ] || RUN=$ROOT/build/scan/break_$BREAK_CHAIN
fi
RUN=$(realpath -m "$RUN")
rm -rf "$RUN"
mkdir -p "$RUN"
cd "$RUN"
START=$SECONDS

# -----------------------------------------------------------------------------
# Netlist and chain table
# -----------------------------------------------------------------------------
SCAN_ODB=$ODB SCAN_WORK=$RUN SCAN_BREAK_CHAIN=$BREAK_CHAIN \
  timeout $NETLIST_TIMEOUT openroad -no_init -no_splash -exit $ROOT/scripts/scan_netlist.tcl > netlist.log 2>&1
status=$?
grep -E "^(FAIL|scan_netlist)" netlist.log
[ $status -eq 124 ] && fail "openroad timed out after $NETLIST_TIMEOUT s (netlist.log)"
[ $status -eq 0 ] || fail "openroad stopped with status $status (netlist.log)"
for file in scan_netlist.v scan_chains.svh scan_chains.txt; do
  [ -s $file ] || fail "openroad wrote no $file (netlist.log)"
done
cat scan_chains.txt

# The kit has behavioural models for the RVT cells only. The flavours share
# logic functions and pin names, so LVT and SLVT cells are simulated as RVT.
perl -pe 's/\b(\w+)_ASAP7_75t_(L|SL)\b/$1_ASAP7_75t_R/g' scan_netlist.v > scan_netlist_rvt.v

# -----------------------------------------------------------------------------
# Verilator build
# -----------------------------------------------------------------------------
# C++ at -O1 with split files keeps the build of the flat netlist short.
timeout $BUILD_TIMEOUT verilator --binary --timing -j $THREADS --build-jobs $THREADS \
  -O1 --output-split 20000 --output-split-cfuncs 20000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -I$RUN -Mdir obj \
  $TESTBENCH scan_netlist_rvt.v $SRAM_MODELS $CELL_MODELS > build.log 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator build timed out after $BUILD_TIMEOUT s (build.log)"
[ $status -eq 0 ] || { grep -m 20 "%Error" build.log; fail "verilator build failed (build.log)"; }
BUILT=$SECONDS

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Flops start from random values, so a chain that holds its old state
# cannot pass by chance.
timeout $SIM_TIMEOUT obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 > sim.log 2>&1
status=$?
grep -E "^(PASS|FAIL) chain" sim.log
[ $status -eq 124 ] && fail "simulation timed out after $SIM_TIMEOUT s (sim.log)"
[ $status -eq 0 ] || fail "simulation stopped with status $status (sim.log)"

passed=$(grep -c "^PASS chain" sim.log)
failed=$(grep -c "^FAIL chain" sim.log)
grep -q "^scan_shift_tb: $passed passed, $failed failed$" sim.log \
  || fail "simulation summary missing or inconsistent (sim.log)"
[ $((passed + failed)) -eq 8 ] || fail "$((passed + failed)) chain results for 8 chains (sim.log)"

echo "scan_shift: build $((BUILT - START)) s, simulation $((SECONDS - BUILT)) s, run folder $RUN"
echo "scan_shift: $passed passed, $failed failed"
[ $failed -eq 0 ]
