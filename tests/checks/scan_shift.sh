#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh   Bad inputs for the scan shift simulation
# =============================================================================
# usage: tests/checks/scan_shift.sh [--simulate] [ODB]
# Without --simulate only the cases that stop before the Verilator build run.
set -uo pipefail
source "$(dirname "$0")/expect.sh"

SIMULATE=0
if [ "${1:-}" = --simulate ]; then
  SIMULATE=1
  shift
fi
WORK=$CHECKS_WORK/scan_shift
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/scan_shift_sim.sh
ODB=$(realpath -m "${1:-$ROOT/build/flow/results/asap7/astilbe_tical/base/3_place.odb}")

run_case build_open "copy with an open SI in chain 7" \
  env MUTATE_FROM="$ODB" MUTATE_TO="$WORK/scan_open.odb" \
  openroad -exit -no_init -no_splash "$ROOT/tests/cases/scan_open.tcl"
expect pass "^scan_open: SI of .* disconnected"

run_case open_si "copy with an open SI in chain 7" \
  bash "$CHECK" --work "$WORK/open_si" "$WORK/scan_open.odb"
expect fail "^FAIL scan_netlist: chain 7 has 0 scan loads after [0-9]+ flops"
rm -f "$WORK/scan_open.odb"

run_case no_database "database missing" \
  bash "$CHECK" --work "$WORK/no_database" "$WORK/missing.odb"
expect fail "^FAIL scan_shift: database .* not found"

# The netlist of chain 5 skips its middle flop, which only a simulation sees
if [ $SIMULATE -eq 1 ]; then
  run_case break_chain "chain 5 one flop short in the simulated netlist of $(basename "$ODB")" \
    bash "$CHECK" --work "$WORK/break_chain" --break-chain 5 "$ODB"
  expect fail "^FAIL chain 5 length [0-9]+.*, shifts like [0-9]+ flops" "^scan_shift: [0-7] passed, [1-8] failed"
  rm -rf "$WORK/break_chain/obj"
fi

finish scan_shift_sim
