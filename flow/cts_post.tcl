# =============================================================================
# cts_post.tcl   Macro pins, tree balance and repair after the tree
# =============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Register leaves of each tree
# -----------------------------------------------------------------------------
# Leaf nets are the buffered nets below a selector that drive registers. Dummy
# loads are inverters and are not followed.
proc cts_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net that feeds the nearest register leaf, so that it sits at the leaf
# level of its domain. Pins of one SRAM on one domain share the buffer.
set macro_groups {}
foreach entry $::cts_macro_clock_pins {
  lassign $entry inst_name pin old_net
  dict lappend macro_groups [list $inst_name $old_net] $pin
}

set core          [$block getCoreArea]
set macro_leaves  {}

dict for {group pins} $macro_groups {
  lassign $group inst_name old_net
  set inst     [$block findInst $inst_name]
  set root_net [[[$block findInst [dict get {
    smp_clk u_occ_smp.u_mode_mux  est_clk u_occ_est.u_mode_mux
    cfg_clk u_tmux_cfg.u_mode_mux fec_clk u_tmux_fec.u_mode_mux
  } $old_net]] findITerm Y] getNet]

  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_leaf ""
  set best_distance 1e12
  foreach net [cts_leaf_nets $root_net] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf [[$net getFirstOutput] getInst]
    }
  }
  set parent_net [[$best_leaf findITerm A] getNet]

  set load_pins {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $parent_net
    lappend load_pins $inst_name/$pin
  }
  set x [expr {max($pin_x - 2 * $dbu, [$core xMin] + $dbu) / double($dbu)}]
  set y [expr {$pin_y / double($dbu)}]
  lappend macro_leaves [list [$parent_net getName] $load_pins [[$best_leaf getMaster] getName] $x $y]
}

# The pins joined by odb need fresh parasitics before the buffers go in.
estimate_parasitics -placement

foreach leaf $macro_leaves {
  lassign $leaf net load_pins master x y
  insert_buffer -net $net -load_pins $load_pins -buffer_cell $master -location [list $x $y] \
    -buffer_name cts_macro_leaf -net_name cts_macro_clk
  utl::info FLW 911 "$load_pins: leaf beside the pins, fed from $net"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balancing delays
# -----------------------------------------------------------------------------
# The balancing reads arrivals at the sinks. The functional latch of each
# mode switch is held at 1 as in the func SDC, because its data arrival
# through B1 reached every sink and hid the clock arrivals: on route11's
# first try the control flops got 41 buffers each and clk_cfg none.
foreach selector {u_occ_smp u_occ_est u_tmux_cfg u_tmux_fec} {
  set_case_analysis 1 [get_pins $selector.u_func_latch/Q]
}

# Buffers go in front of the loads until the gap that the measure returns, in
# ps at the slow corner, is within half a buffer. The first buffer gives the
# step, and the rest follow in batches of at most four. The first buffer also
# unloads the driver, so its step is the smallest, and an open batch overshot
# the OCC flops of clk_est by 129 ps. With no load pins listed, each buffer
# takes every load of the pin's net.
proc cts_delay_until {name pin load_pins measure} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [[$pin getInst] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set gap   [uplevel 1 $measure]
  set step  0.0
  set count 0

  while {$count < 40 && $gap > $step / 2} {
    set batch [expr {$step > 0 ? max(1, min(4, int(floor($gap / $step)))) : 1}]
    for {set index 0} {$index < $batch} {incr index} {
      set net [[$pin getNet] getName]
      if {[llength $load_pins] == 0} {
        insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_SL -location $location \
          -buffer_name ${name}_$count -net_name $name
      } else {
        insert_buffer -net $net -load_pins $load_pins -buffer_cell BUFx4f_ASAP7_75t_SL \
          -location $location -buffer_name ${name}_$count -net_name $name
      }
      incr count
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $gap
    set gap  [uplevel 1 $measure]
    set step [expr {($previous - $gap) / $batch}]
    if {$step <= 0} {
      break
    }
  }
  utl::info FLW 912 [format "%s: %d buffers, %.1f ps short" $name $count $gap]
}

proc cts_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc cts_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# -----------------------------------------------------------------------------
# clk_smp raw clock delayed to clk_est
# -----------------------------------------------------------------------------
# scan_clk reaches both OCCs at the same time, but the clk_smp trunk is the
# shorter one. Its raw clock is delayed at the OCC until it arrives with
# clk_est's, so that both OCCs see the same offset between their capture and
# shift paths.
set smp_raw_loads [get_pins -of_objects [get_nets clk_smp_trunk] -filter "direction == input"]
cts_delay_until cts_smp_delay [[$block findInst u_occ_smp.u_mode_mux] findITerm B2] $smp_raw_loads \
  {expr {[cts_arrival u_occ_est.u_mode_mux/B2] - [cts_arrival u_occ_smp.u_mode_mux/B2]}}

# -----------------------------------------------------------------------------
# clk_cfg delayed to clk_smp
# -----------------------------------------------------------------------------
# clk_cfg and clk_smp share a source and their crossing paths are timed, but
# the clk_cfg tree is a fifth of the size and arrives earlier. The delay goes
# on the raw clock ahead of the test mux, so that the scan_clk path in the
# test modes does not carry it.
set smp_registers [all_registers -clock [get_clocks clk_smp] -clock_pins]
set cfg_registers [all_registers -clock [get_clocks clk_cfg] -clock_pins]
set smp_mean      [cts_mean_arrival $smp_registers]

set cfg_raw_loads [get_pins -of_objects [get_nets clk_cfg_trunk] -filter "direction == input"]
cts_delay_until cts_cfg_delay \
  [[$block findInst u_tmux_cfg.u_mode_mux] findITerm B2] $cfg_raw_loads \
  {expr {$smp_mean - [cts_mean_arrival $cfg_registers]}}

# -----------------------------------------------------------------------------
# Selector control registers between the modes
# -----------------------------------------------------------------------------
# The flops and latches of each OCC and test mux stay on the raw clock in every
# mode, right behind the port buffer, while the tree behind the mode mux
# arrives later, and later still in capture (through the gate and the shift
# mux) and in shift (through the scan_clk trunk). They are delayed to the
# functional tree's mean plus half the larger test-mode offset. The func SDC
# shows the capture path at the mode mux, because the shift mux passes the
# gate there. A test mux has one test-mode offset, that of scan_clk. The mode
# switch latch then opens up to about 300 ps after B2 falls, well inside the
# low phase.
foreach {occ clock} {u_occ_smp clk_smp u_occ_est clk_est u_tmux_cfg clk_cfg u_tmux_fec clk_fec} {
  set tree_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match "${occ}.*" [get_full_name $pin]]} {
      lappend tree_pins $pin
    }
  }
  set functional [cts_arrival $occ.u_mode_mux/B2]
  set capture    [cts_arrival $occ.u_mode_mux/A2]
  set shift      $capture
  if {[$block findInst $occ.u_shift_mux] ne "NULL"} {
    set shift [expr {$capture + [cts_arrival $occ.u_shift_mux/A2] - [cts_arrival $occ.u_shift_mux/B2]}]
  }
  set target     [expr {[cts_mean_arrival $tree_pins] + (max($capture, $shift) - $functional) / 2}]
  utl::info FLW 913 [format "%s test-mode offsets: capture %.1f ps, shift %.1f ps" \
    $occ [expr {$capture - $functional}] [expr {$shift - $functional}]]

  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "${occ}.*" [get_full_name $pin]]} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net sta_pins} $leaves {
    cts_delay_until [string map {u_occ cts_occ u_tmux cts_tmux} $occ]_delay_$index \
      [sta::sta_to_db_pin [lindex $sta_pins 0]] $sta_pins \
      {expr {$target - [cts_mean_arrival $sta_pins]}}
    incr index
  }
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# -----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
