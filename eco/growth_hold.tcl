# =============================================================================
# growth_hold.tcl   Covariance growth hold patched into the routed block
# =============================================================================
source [file join [file dirname [info script]] .. flow eco_load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Cells and nets of the patch
# -----------------------------------------------------------------------------
# The database keeps the brackets of the RTL's arrays escaped.
proc patch_register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ {\[} ] {\]}} $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the block"
  }
  return $inst
}

# A scan flop's QN carries the complement of its register, as the
# synthesised netlist maps every register.
proc patch_complement {name} {
  return [[[patch_register $name] findITerm QN] getNet]
}

proc patch_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc patch_cell {master name location inputs} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  return $output
}

# -----------------------------------------------------------------------------
# Hold-level compare
# -----------------------------------------------------------------------------
# The compare comes from eco/growth_hold_level.v, mapped to the kit's cells by
# the Makefile (ECO_CELLS). Its inputs are the QN outputs of the lane's
# FORGET_SHIFT register, of bits 31 to 16 of the diagonal terms (cov_q terms
# 0, 4, 7 and 9) and of the write-back select.
set lane   {u_rls_est.g_lane[0].u_lane}
set ports  {}
set flops  {}
for {set bit 0} {$bit < 4} {incr bit} {
  set name [format {%s.recip_shift[%d]$_SDFFE_PN0P_} $lane $bit]
  dict set ports "shift_n\[$bit\]" [patch_complement $name]
  lappend flops [patch_register $name]
}
foreach {port term} {p00_n 0 p11_n 4 p22_n 7 p33_n 9} {
  for {set bit 16} {$bit < 32} {incr bit} {
    set name [format {%s.cov_q[%d][%d]$_DFFE_PP_} $lane $term $bit]
    dict set ports "$port\[[expr {$bit - 16}]\]" [patch_complement $name]
    lappend flops [patch_register $name]
  }
}
set select_name {u_rls_est.writeback_select_q$_SDFF_PN0_}
dict set ports select_n [patch_complement $select_name]

set hold_n [odb::dbNet_create $block eco_hold_n]
dict set ports hold_n $hold_n

# Netlist of the compare: one cell a statement, pins by name
set stream [open $::env(ECO_CELLS)]
set text   [read $stream]
close $stream
set place  [patch_centre $flops]
set compare_cells 0
foreach {statement master instance pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "$master is not in the kit's libraries"
  }
  set inst [odb::dbInst_create $block $cell eco_hold_level[string map {_ {}} $instance]]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [string trim $net]
    if {[dict exists $ports $net]} {
      set target [dict get $ports $net]
    } else {
      set target [$block findNet eco_hold_level$net]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block eco_hold_level$net]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $target
  }
  incr compare_cells
}
if {$compare_cells == 0} {
  error "no cell read from $::env(ECO_CELLS)"
}

# -----------------------------------------------------------------------------
# Growth registers
# -----------------------------------------------------------------------------
# Each growth register's next state is ANDed with the inverted hold, which
# gives the RTL's (parameter1_q || hold_growth) ? 0 : term >>> shift1_q.
set channels {}
for {set channel 0} {$channel < 2} {incr channel} {
  set registers {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend registers [patch_register [format {u_rls_est.u_writeback%d.growth_q[%d]$_SDFF_PP0_} $channel $bit]]
  }
  lappend channels $registers
}
set gates   0
set channel 0
foreach registers $channels {
  set branch [patch_cell BUFx4f_ASAP7_75t_R eco_hold_n_$channel [patch_centre $registers] [list A $hold_n]]
  incr channel
  foreach register $registers {
    set data [$register findITerm D]
    set next [$data getNet]
    $data disconnect
    set gated [patch_cell AND2x2_ASAP7_75t_R eco_hold_gate_$gates [$register getLocation] \
      [list A $next B $branch]]
    $data connect $gated
    incr gates
  }
}
utl::info FLW 970 "growth hold: $gates growth registers gated, [expr {$compare_cells + $gates + 2}] cells added"

# -----------------------------------------------------------------------------
# Repair, placement and routing
# -----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed [eco_changed_insts]
eco_legalise $changed
set changed [eco_changed_insts]

eco_route_changed $changed 1

report_checks -path_delay max -through [get_pins eco_hold_gate_0/Y] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUTPUT)
