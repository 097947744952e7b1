#!/usr/bin/env bash
# =============================================================================
# floorplan.sh   Bad inputs for the floorplan and scan target check
# =============================================================================
# usage: tests/checks/floorplan.sh [RESULTS_DIR [ROUTED_ODB]]
# RESULTS_DIR holds 2_floorplan.odb and 3_place.odb. The check reads its
# databases from the flow's results folder, so each case gets a flow folder
# of its own under the work folder.
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/floorplan
rm -rf "$WORK"
mkdir -p "$WORK"
RESULTS=$(realpath -m "${1:-$ROOT/build/flow/results/asap7/astilbe_tical/base}")
ROUTED=${2:-}
SUBDIR=results/asap7/astilbe_tical/base

check() {
  make -C "$ROOT" --no-print-directory check-floorplan "$@"
}

# Good databases
mkdir -p "$WORK/good/$SUBDIR"
ln -s "$RESULTS/2_floorplan.odb" "$RESULTS/3_place.odb" "$WORK/good/$SUBDIR/"

run_case good "floorplan and placed databases of $RESULTS" \
  check FLOW_WORK="$WORK/good"
expect pass "^check_floorplan: 0 failures"

# Mutated copies
mkdir -p "$WORK/mutated/$SUBDIR"
run_case build_mutated "copies with the defects below" \
  bash -c "MUTATE_FROM='$RESULTS/3_place.odb' MUTATE_TO='$WORK/mutated/$SUBDIR/3_place.odb' \
             openroad -exit -no_init -no_splash '$ROOT/tests/cases/mutate_placement.tcl' &&
           MUTATE_FROM='$RESULTS/2_floorplan.odb' MUTATE_TO='$WORK/mutated/$SUBDIR/2_floorplan.odb' \
             openroad -exit -no_init -no_splash '$ROOT/tests/cases/mutate_floorplan.tcl'"
expect pass "^mutate_floorplan: core now"

run_case mutated "narrow core, u_pulse turned, cell in a keep-out, clk_est west, chain 0 open" \
  check FLOW_WORK="$WORK/mutated"
expect fail "^FAIL  utilisation" "^FAIL  aspect" "^FAIL  orientation +u_pulse R180" \
  "inside the keep-out of u_par" "^FAIL  keep_out" "^FAIL  pin_sides .*clk_est west" \
  "^FAIL  clock_pin +clk_est" "^FAIL  scan_chain_0 "

run_case top_layer "MAX_ROUTING_LAYER set to M8" \
  check FLOW_WORK="$WORK/good" MAX_ROUTING_LAYER=M8
expect fail "^FAIL  signal_layers +M[0-9] to M8"

run_case no_database "placed database missing" \
  check FLOW_WORK="$WORK/good" CHECK_ODB="$WORK/missing.odb"
expect fail "missing database"

# Routed database
if [ -n "$ROUTED" ]; then
  ROUTED=$(realpath -m "$ROUTED")
  run_case build_routed "routed copy with a scan_en wire on M8" \
    env MUTATE_FROM="$ROUTED" MUTATE_TO="$WORK/routed_m8.odb" \
    openroad -exit -no_init -no_splash "$ROOT/tests/cases/mutate_routing.tcl"
  expect pass "^mutate_routing: scan_en has a wire on M8"

  run_case routed_m8 "routed copy with a scan_en wire on M8" \
    check FLOW_WORK="$WORK/good" CHECK_ODB="$WORK/routed_m8.odb"
  expect fail "^FAIL  power_only_above +[1-9][0-9]* signal shapes on M8 or M9"
  rm -f "$WORK/routed_m8.odb"
fi

finish check_floorplan
