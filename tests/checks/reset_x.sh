#!/usr/bin/env bash
# =============================================================================
# reset_x.sh   Bad inputs for the four-state reset simulation
# =============================================================================
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/reset_x
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/reset_x_sim.sh

run_case good "RTL of rtl/" \
  bash "$CHECK" --work "$WORK/good"
expect pass "^PASS reset_x_tb: 1000 samples" "^PASS reset_cross_tb: 240 trials"

run_case no_reset "resets never asserted" \
  bash "$CHECK" --work "$WORK/no_reset" --no-reset
expect fail "^FAIL reset_x_tb: [0-9]+ of 1000 samples with an unknown control output"

run_case bvalid "RTL copy with bvalid_q out of the reset" \
  bash -c "mkdir -p '$WORK/unreset' && cp -r '$ROOT/rtl' '$WORK/unreset/' &&
           patch -s -p1 -d '$WORK/unreset' < '$ROOT/tests/cases/axi_bvalid_unreset.patch' &&
           bash '$CHECK' --work '$WORK/bvalid' --rtl '$WORK/unreset/rtl'"
expect fail "unknown control output at [0-9]+ ps: .* bvalid x " "^FAIL reset_x_sim$"

run_case taken_async "RTL copy with coef_taken straight from the clk_smp reset" \
  bash -c "mkdir -p '$WORK/async' && cp -r '$ROOT/rtl' '$WORK/async/' &&
           patch -s -p1 -d '$WORK/async' < '$ROOT/tests/cases/coef_taken_async.patch' &&
           bash '$CHECK' --work '$WORK/taken_async' --rtl '$WORK/async/rtl'"
expect fail "^FAIL u_axi_cfg.coef_taken changed [0-9.]+ ns after a clk_smp edge" "^FAIL reset_cross_tb: [0-9]+ errors" \
  "^FAIL reset_x_sim$"

run_case no_rtl "RTL folder missing" \
  bash "$CHECK" --work "$WORK/no_rtl" --rtl "$WORK/missing"
expect fail "^FAIL reset_x_sim: no astilbe_tical.sv in"

finish reset_x_sim
