# =============================================================================
# eco_slew.tcl   Slew repair on the ECO's routed wires
# =============================================================================
# The functional step repairs on parasitics extracted before it, so the nets
# that it makes have no wires when it judges them. Its own long-wire buffers
# then drove 0.49 ns of slew at SS on their new routes. This step repairs
# again on parasitics extracted from the routed ECO database.
source [file join [file dirname [info script]] eco_load.tcl]

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed [eco_changed_insts]
eco_legalise $changed
set changed [eco_changed_insts]

eco_route_changed $changed 1

report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_fill.odb
