#!/usr/bin/env bash
# =============================================================================
# occ_sim.sh   Bad inputs for the controller simulation
# =============================================================================
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/occ_sim
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/occ_sim.sh

run_case good "occ and clk_test_mux synthesised from rtl" \
  bash "$CHECK" --work "$WORK/good"
expect pass "^PASS occ_sim: 2 pulses per capture"

run_case three_pulses "three pulses expected per capture" \
  bash "$CHECK" --work "$WORK/three_pulses" --expect 3
expect fail "^FAIL capture window 2 passed 2 pulses, expected 3" "^FAIL occ_sim$"

run_case ungated "clock gate replaced by an AND2" \
  bash -c "perl '$ROOT/tests/cases/occ_ungated.pl' '$WORK/good/occ_synth.v' > '$WORK/occ_ungated.v' &&
           bash '$CHECK' --work '$WORK/ungated' --netlist '$WORK/occ_ungated.v'"
expect fail "^FAIL capture pulse high time [0-9]+ to" "passed 3 pulses, expected 2" "^FAIL occ_sim$"

run_case plain_mux "mode multiplexers selected by test_mode directly" \
  bash "$CHECK" --work "$WORK/plain_mux" --plain-mux
expect fail "^FAIL runt at [0-9]+ ps" "^FAIL test entry at [0-9]+ ps passed" "^FAIL test exit at [0-9]+ ps" \
  "^FAIL occ_tb period 1000 ps" "^FAIL occ_tb clk_test_mux period 2000 ps" "^FAIL occ_sim$"

run_case no_netlist "netlist file missing" \
  bash "$CHECK" --work "$WORK/no_netlist" --netlist "$WORK/missing.v"
expect fail "^FAIL occ_sim: netlist .* not found"

finish occ_sim
