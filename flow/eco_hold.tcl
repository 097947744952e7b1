# =============================================================================
# eco_hold.tcl   Shift-mode hold step of a slew round
# =============================================================================
# Rerouting moves hold in shift: in route9 the functional step's reroute left
# two clk_cfg to clk_smp paths 1.2 ps short at FF, after the shift step had
# repaired them on the parasitics from before it. Each slew round therefore
# first repairs hold with the shift constraints on the round's extracted
# parasitics. The nets it changes lose their wires and get guides here; the
# round's slew step (eco_slew.tcl) routes them with its own.
#
# ECO_OUTPUT   database to write
# ECO_CHANGES  file that receives the number of cells changed
source [file join [file dirname [info script]] eco_load.tcl]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set moved [eco_changed_insts]
if {[llength $moved] > 0} {
  eco_legalise $moved
  set moved [eco_changed_insts]
}
utl::info FLW 959 "[llength $moved] cells added, resized or moved for shift-mode hold"
eco_route_changed $moved 0

report_worst_slack -min
write_db $::env(ECO_OUTPUT)
set stream [open $::env(ECO_CHANGES) w]
puts $stream [llength $moved]
close $stream
