# =============================================================================
# eco_slew.tcl   One round of slew repair on the ECO's routed wires
# =============================================================================
# The functional step repairs on parasitics extracted before it, so the nets
# that it makes have no wires when it judges them. Its own long-wire buffers
# then drove 0.49 ns of slew at SS on their new routes. A round repairs again
# on parasitics extracted from the routed database that it reads, and its
# own new nets are again judged without wires. Rounds therefore repeat
# (Makefile, 6_1_fill.odb) until one changes no cell. On route7, before the
# ECO steps barred the delay cells, each round fixed one net and made another
# with a new HB1xp67 buffer.
#
# A round starts with shift-mode hold repair (eco_hold.tcl), whose changed
# nets reach this step without wires; they are routed here with this step's
# own. Nets that repair_design leaves over the limit on the extracted wires
# get a buffer for their far loads (eco_far_loads.tcl).
#
# ECO_OUTPUT         database that the round writes
# ECO_CHANGES        file that receives the number of cells the round changed
# ECO_PRIOR_CHANGES  cells that the round's hold step changed (default 0)
source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_far_loads.tcl]

set prior [expr {[info exists ::env(ECO_PRIOR_CHANGES)] ? $::env(ECO_PRIOR_CHANGES) : 0}]

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_buffer_far_loads
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed [eco_changed_insts]
set count [llength $changed]
if {$count + $prior > 0} {
  if {$count > 0} {
    eco_legalise $changed
    set changed [eco_changed_insts]
  }
  eco_route_changed $changed 1
} else {
  # Nothing to route: the block keeps every wire, and only the fillers that
  # this session removed go back.
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}
utl::info FLW 955 "slew round changed $count cells, and its hold step $prior"

report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT)

set stream [open $::env(ECO_CHANGES) w]
puts $stream [expr {$count + $prior}]
close $stream
