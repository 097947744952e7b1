# =============================================================================
# cts_pre.tcl   Clock selectors and macro pins before the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Clock layers and wire model
# -----------------------------------------------------------------------------
# Clock nets route on M6 and M7, whose resistance is 40% below that of M4
# and M5. On route6 the latest clk_smp sinks lost 69 ps in the wires of two
# long nets on the lower layers, against 4 ps for the earliest. The tree is
# built with the same layer's wire model, because the platform models clock
# wires at 51 ohm/um and would add buffers.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6

# -----------------------------------------------------------------------------
# Clock selectors at their domain centres
# -----------------------------------------------------------------------------
# The tree builder starts each tree at the middle of its sinks. Each OCC or
# test mux, with the OCC's gate, inverters and control flops, is moved there,
# so that the ICGx1 and AO22x2 cells drive short nets and the trunk runs from
# the port alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {selector root_net} {
  u_occ_smp  smp_clk
  u_occ_est  est_clk
  u_tmux_cfg cfg_clk
  u_tmux_fec fec_clk
} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set centre_x [expr {($x_min + $x_max) / 2.0 / $dbu}]
  set centre_y [expr {($y_min + $y_max) / 2.0 / $dbu}]

  set offset 0.0
  foreach inst [$block getInsts] {
    if {![string match "${selector}.*" [$inst getName]]} {
      continue
    }
    place_inst -name [$inst getName] \
      -location [list [expr {$centre_x + $offset}] $centre_y] -status PLACED
    set offset [expr {$offset + 1.0}]
  }
  utl::info FLW 901 [format "%s placed at (%.1f, %.1f)" $selector $centre_x $centre_y]
}

# -----------------------------------------------------------------------------
# Scan enable buffering
# -----------------------------------------------------------------------------
# repair_design skips nets held by case analysis, so scan_en reaches its
# 12,000 scan flops unbuffered. Its slew of some 80 ns then passes through the
# OCC shift mux's select arc onto the clock and adds 350 ps to every test-mode
# tree. The mode ports are freed for one repair and held again as in the flow's
# SDC.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Clock selectors in SLVT
# -----------------------------------------------------------------------------
# The RTL instantiates the selector cells in RVT. Every clock edge passes two
# of them, so they are swapped to the SLVT masters of the same function.
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {![regexp {^u_(occ|tmux)_[a-z]+\.} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|AO22|INV)x\d+_ASAP7_75t_R$} $master]} {
    continue
  }
  $inst swapMaster [$db findMaster [regsub {_R$} $master _SL]]
}

# -----------------------------------------------------------------------------
# Clock port trunks
# -----------------------------------------------------------------------------
# Without a buffer at the pin, the port's driver carries the whole trunk wire.
# Each port gets a buffer beside its pin, and a trunk longer than 110 um gets
# a second one at the centre of its loads, because on M5 a buffer stage costs
# more than the wire that it saves up to that length. The buffers are fixed,
# because the tree builder moves the driver of a root net that it is given to
# the root of that tree. The OCC's raw clock and the scan_clk net to the four
# selectors are not given to the builder.
proc cts_port_trunk {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set net   [[$block findBTerm $port] getNet]

  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    lappend loads $iterm
  }
  set end_x [expr {$sum_x / [llength $loads]}]
  set end_y [expr {$sum_y / [llength $loads]}]

  set pin_box [[$block findBTerm $port] getBBox]
  set start_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set start_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  set length  [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages  [expr {max(1, int(ceil($length / 110.0)))}]

  foreach iterm $loads {
    $iterm disconnect
  }

  set buffers {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stages == 1 ? 0.0 : $stage / double($stages - 1)}]
    set x [expr {$start_x + $fraction * ($end_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($end_y - $start_y)}]
    set master [expr {$stage == 0 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set next_name [expr {$stage == $stages - 1 ? "${port}_trunk" : "${port}_trunk_$stage"}]

    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $master] cts_port_${port}_$stage]
    set next_net [odb::dbNet_create $block $next_name]
    $next_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $next_net
  }

  foreach iterm $loads {
    $iterm connect $net
  }
  utl::info FLW 903 [format "%s: %d trunk buffers over %.1f um to (%.1f, %.1f)" \
    $port $stages $length $end_x $end_y]
  return $buffers
}

set trunk_buffers {}
foreach port {clk_smp clk_est clk_cfg clk_fec scan_clk} {
  lappend trunk_buffers {*}[cts_port_trunk $port]
}

global_connect
detailed_placement

foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which arrives apart from
# the registers. The pins are disconnected here and given leaf buffers of
# their own on the register tree afterwards.
set ::cts_macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::cts_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 902 "[llength $::cts_macro_clock_pins] SRAM clock pins held off the tree"
