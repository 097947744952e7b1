#!/usr/bin/env bash
# =============================================================================
# slvt_share.sh   Bad inputs for the SLVT share check
# =============================================================================
# usage: tests/checks/slvt_share.sh [PLACED_ODB]
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/slvt_share
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/slvt_share.tcl
ODB=$(realpath -m "${1:-$ROOT/build/flow/results/asap7/astilbe_tical/base/3_place.odb}")

run_case good "placed database $(basename "$ODB")" \
  env ODB="$ODB" openroad -exit -no_init -no_splash "$CHECK"
expect pass "^slvt_share: .* PASS$"

run_case build_swapped "copy with every third RVT or LVT cell swapped to SLVT" \
  env MUTATE_FROM="$ODB" MUTATE_TO="$WORK/slvt_swapped.odb" \
  openroad -exit -no_init -no_splash "$ROOT/tests/cases/slvt_swap.tcl"
expect pass "^slvt_swap: [0-9]+ cells swapped to SLVT"

run_case swapped "copy with every third cell swapped" \
  env ODB="$WORK/slvt_swapped.odb" openroad -exit -no_init -no_splash "$CHECK"
expect fail "^slvt_share: .* \(limit 28\.0%\) FAIL$"

run_case tight_limit "placed database against 5%" \
  env ODB="$ODB" LIMIT_PCT=5 openroad -exit -no_init -no_splash "$CHECK"
expect fail "^slvt_share: .* \(limit 5\.0%\) FAIL$"

run_case text_limit "limit given as text" \
  env ODB="$ODB" LIMIT_PCT=28pct openroad -exit -no_init -no_splash "$CHECK"
expect fail "^slvt_share: LIMIT_PCT '28pct' is not a number"

run_case no_database "database missing" \
  env ODB="$WORK/missing.odb" openroad -exit -no_init -no_splash "$CHECK"
expect fail "^slvt_share: no database"

rm -f "$WORK/slvt_swapped.odb"
finish slvt_share
