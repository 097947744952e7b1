# =============================================================================
# eco_shift.tcl   Shift-mode hold repair on the routed block
# =============================================================================
# In shift every domain runs on scan_clk, and the clk_cfg tree arrives ahead
# of clk_smp's there, because its balancing delay sits on the functional
# path only. The flow repairs hold in the functional mode, so the clk_cfg to
# clk_smp paths are repaired here with the shift constraints.
source [file join [file dirname [info script]] eco_load.tcl]

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed [eco_changed_insts]
eco_legalise $changed
set changed [eco_changed_insts]
utl::info FLW 951 "[llength $changed] cells added, resized or moved for shift-mode hold"

# The functional step routes these nets with its own
eco_route_changed $changed 0

report_worst_slack -min
write_db $::env(RESULTS_DIR)/eco_shift.odb
