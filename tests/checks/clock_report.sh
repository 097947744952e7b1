#!/usr/bin/env bash
# =============================================================================
# clock_report.sh   Bad inputs for the clock skew and insertion check
# =============================================================================
# usage: tests/checks/clock_report.sh ODB [STALE_SPEF]
# ODB is a database with clock trees. STALE_SPEF is parasitics extracted
# from another database, such as the base variant's for the ECO database.
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/clock_report
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/clock_report.sh
ODB=$(realpath -m "${1:?usage: tests/checks/clock_report.sh ODB [STALE_SPEF]}")
STALE=${2:-}
cd "$ROOT"

run_case build_leaf "copy with a clk_fec leaf behind four hold buffers" \
  env MUTATE_FROM="$ODB" MUTATE_TO="$WORK/leaf_delay.odb" \
  openroad -exit -no_init -no_splash "$ROOT/tests/cases/clock_leaf_delay.tcl"
expect pass "^clock_leaf_delay: [0-9]+ sinks of .* behind four HB1xp67"

# Placement parasitics, because the leaf's new nets have no extraction
rows=()
for corner in slow fast; do
  for mode in func shift capture; do
    rows+=("^$mode +$corner +clk_fec .* FAIL$")
  done
done
run_case leaf_delay "copy with a clk_fec leaf behind four hold buffers" \
  bash "$CHECK" "$WORK/leaf_delay.odb" "$WORK/leaf_delay"
expect fail "${rows[@]}" "^[0-9]+ passed, [0-9]+ failed$"

# The latest clk_fec sink of every mode and corner is one of the moved ones
run_case leaf_latest "latest clk_fec sink behind the hold buffers" \
  bash -c "for report in '$WORK'/leaf_delay/{func,shift,capture}_{slow,fast}.txt; do
             pin=\$(awk '\$3 == \"clk_fec\" { print \$8 }' \"\$report\")
             grep -Fq \"clock_leaf_delay: sink \$pin\" '$WORK/build_leaf.log' || { echo \"\$report: \$pin\"; exit 1; }
             echo \"\$(basename \"\$report\") latest clk_fec sink \$pin is behind the hold buffers\"
           done"
expect pass "func_slow.txt latest clk_fec sink .* is behind the hold buffers"
rm -f "$WORK/leaf_delay.odb"

if [ -n "$STALE" ]; then
  run_case stale_spef "parasitics $(basename "$STALE") of another database" \
    bash "$CHECK" "$ODB" "$WORK/stale_spef" "$STALE" "$STALE"
  expect fail "^clock_report: func slow: [0-9]+ driven nets without full parasitics"
fi

run_case one_spef "parasitics of one corner only" \
  bash "$CHECK" "$ODB" "$WORK/one_spef" "$WORK/slow.spef"
expect fail "^clock_report: no parasitics file"

run_case text_limit "skew limit given as text" \
  bash "$CHECK" --skew-limit 80ps "$ODB" "$WORK/text_limit"
expect fail "^clock_report: limit '80ps' is not a number of ps"

run_case no_database "database missing" \
  bash "$CHECK" "$WORK/missing.odb" "$WORK/no_database"
expect fail "^clock_report: no database"

finish clock_report
