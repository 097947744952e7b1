# =============================================================================
# eco_route.tcl   Functional repair of the routed block
# =============================================================================
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Output port buffers
# -----------------------------------------------------------------------------
# buffer_ports skips outputs that case analysis holds constant, so scan_out
# leaves its test_mode gate through the port. Each such port gets a buffer.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
}

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps of slew at the typical corner, which this
# session does not load. The slew on a leaf net comes mostly from its wire,
# so it differs little between corners. Registers that see more than 55 ps at
# the slow corner get a buffer of their own at their centre. It is fed from
# the net above their leaf buffer, so that they keep their depth in the tree;
# fed from the leaf net itself, it made route6's clk_smp skew 88 ps.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 55.0} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net pins} $slow_pins {
  set leaf_buffer [[[$block findNet $net] getFirstOutput] getInst]
  set parent_net  [[$leaf_buffer findITerm A] getNet]

  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / 1000.0}]
    set sum_y [expr {$sum_y + $y / 1000.0}]
    $iterm disconnect
    $iterm connect $parent_net
  }
  set count [llength $pins]
  insert_buffer -net [$parent_net getName] -load_pins $pins -buffer_cell [[$leaf_buffer getMaster] getName] \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name eco_clock_leaf -net_name eco_clock_net
  utl::info FLW 953 "$net: $count clock pins over 55 ps moved to a leaf of their own"
}

# -----------------------------------------------------------------------------
# Slew, setup and hold in the functional mode
# -----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed [eco_changed_insts]
eco_legalise $changed
set changed [eco_changed_insts]

eco_route_changed $changed 1

report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco_route.odb
