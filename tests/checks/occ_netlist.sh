#!/usr/bin/env bash
# =============================================================================
# occ_netlist.sh   Bad inputs for the routed clock switch simulation
# =============================================================================
# usage: tests/checks/occ_netlist.sh ODB [SPEF_SS SPEF_FF]
set -uo pipefail
source "$(dirname "$0")/expect.sh"

WORK=$CHECKS_WORK/occ_netlist
rm -rf "$WORK"
mkdir -p "$WORK"
CHECK=$ROOT/scripts/occ_netlist_sim.sh
ODB=$(realpath -m "${1:?usage: tests/checks/occ_netlist.sh ODB [SPEF_SS SPEF_FF]}")
shift
PARASITICS=("$@")
cd "$ROOT"

run_case stuck_count "bit 0 of the clk_smp pulse counter held at 1" \
  bash "$CHECK" --out "$WORK/stuck_count" --stuck-count u_occ_smp "$ODB" "${PARASITICS[@]}"
expect fail "^occ_netlist: (Q|QN) of u_occ_smp.pulse_count_q.* held at" \
  "^FAIL occ_netlist_sim SS: [0-9]+ of [0-9]+ captures with 2 pulses" \
  "^FF FAIL clk_smp: 1 pulses in the capture window" \
  "^FF clk_est: capture ([0-9]+) of \\1 windows with 2 pulses"

# Every runt is at a test_mode change, at both corners
plain_rows=()
for corner in SS FF; do
  plain_rows+=("^FAIL occ_netlist_sim $corner: .*runts at func->shift [1-9][0-9]* of [0-9]+, shift->capture 0 of [0-9]+, capture->shift 0 of [0-9]+, shift->func [1-9][0-9]* of [0-9]+")
done
run_case plain_mux "every mode multiplexer selected by test_mode directly" \
  bash "$CHECK" --out "$WORK/plain_mux" --plain-mux "$ODB" "${PARASITICS[@]}"
expect fail "^occ_netlist: u_tmux_fec.u_mode_mux/B1 on " "${plain_rows[@]}"

run_case no_database "database missing" \
  bash "$CHECK" --out "$WORK/no_database" "$WORK/missing.odb"
expect fail "^FAIL occ_netlist_sim: database .* not found"

finish occ_netlist_sim
