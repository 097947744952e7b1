# =============================================================================
# scan_stitch.tcl   Scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Clock domain of a net
# -----------------------------------------------------------------------------
# Walks back from a clock net through buffers, muxes and the clock inputs of
# clock gates to a functional clock port. Flops end the walk.
set ::functional_clocks {clk_smp clk_est clk_cfg clk_fec}
array unset ::domain_of_net

proc net_domain {net} {
  set id [$net getId]
  if {[info exists ::domain_of_net($id)]} {
    return $::domain_of_net($id)
  }
  set ::domain_of_net($id) ""
  set found ""
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $::functional_clocks [$bterm getName]] >= 0} {
      set found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^ICG} $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      set found [net_domain [$input getNet]]
      if {$found ne ""} {
        break
      }
    }
  }
  set ::domain_of_net($id) $found
  return $found
}

proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [net_domain $net]
}

# Flop driving a net, through buffers and inverters only, or "port" for a
# port reset
proc driving_flop {net} {
  foreach bterm [$net getBTerms] {
    if {[string match rst_*_n [$bterm getName]]} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [driving_flop [$input getNet]]
      }
    }
  }
  return ""
}

# A synchroniser's first stage samples a flop of another domain or a port
# reset, and sync_2ff names it stage1_q.
proc first_stage {inst domain} {
  if {[string match "*u_sync_*stage1_q*" [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driving_flop $net]
  if {$source eq "port"} {
    return 1
  }
  return [expr {$source ne "" && [flop_domain $source] ne $domain}]
}

# -----------------------------------------------------------------------------
# Scan flops by domain
# -----------------------------------------------------------------------------
set chain_plan {clk_smp 4 clk_est 2 clk_cfg 1 clk_fec 1}
foreach {domain count} $chain_plan {
  set members($domain) {}
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_(rst|occ|tmux)_} [$inst getName]]} {
    utl::error FLW 930 "[$inst getName] is a scan flop but must stay out of the chains"
  }
  set domain [flop_domain $inst]
  if {![info exists members($domain)]} {
    utl::error FLW 931 "scan flop [$inst getName] has no functional clock"
  }
  set location [$inst getLocation]
  lappend members($domain) [list [ord::dbu_to_microns [lindex $location 0]] \
                                 [ord::dbu_to_microns [lindex $location 1]] $inst]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each domain is cut into bands of equal count from south to north. A chain
# runs east through the lower half of its band and back west through the
# upper half, column by column, so that it starts and ends near the west
# edge where its ports are.
set ::column_width 6.0

proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {int(floor($x / $::column_width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $height $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set chain_index 0
set chains {}
foreach {domain count} $chain_plan {
  set flops [lsort -real -index 1 $members($domain)]
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 932 "$domain has $total scan flops for $count chains"
  }
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set slice [lrange $flops $first $last]
    set half  [expr {[llength $slice] / 2}]
    set order [concat [snake [lrange $slice 0 [expr {$half - 1}]] 1] [snake [lrange $slice $half end] -1]]

    # A chain must not end on a synchroniser's first stage, so the nearest
    # other flop moves to the end.
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![first_stage [lindex $order $position] $domain]} {
        break
      }
    }
    if {$position < 0} {
      utl::error FLW 933 "chain $chain_index holds only synchroniser first stages"
    }
    set tail  [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $tail]]

    lappend chains [list $chain_index $domain $order]
    incr chain_index
  }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set test_mode [port_net test_mode]
# The output gates take the threshold flavour of the flops.
set flop_master [[[lindex [lindex $chains 0] 2 0] getMaster] getName]
set and_master  [$db findMaster [regsub {^SDFHx[0-9]} $flop_master AND2x2]]

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain domain length "first / last"]

foreach chain $chains {
  lassign $chain index domain order

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # scan_out is tied low in the RTL: the tie goes and an AND with
  # test_mode drives the port.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $out_net

  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net

  # Start the gate beside its port; detailed placement legalises it.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  set x [expr {max([$pin_box xMin], [$core xMin])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$and_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report [format "%-6d %-8s %7d  %s / %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  utl::info FLW 935 "scan chain $index ($domain): [llength $order] flops"
}
close $report

global_connect
