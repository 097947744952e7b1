# =============================================================================
# check_floorplan.tcl   Floorplan, pin and scan targets of the placed block
# =============================================================================
#
# Usage
#   make check-floorplan                        last floorplan and placement
#   make check-floorplan CHECK_ODB=placed.odb   another placed database
#
# The flow's settings are read from the ORFS environment that make passes
# (make's "run" target), so a changed setting shows as well:
#   make check-floorplan MAX_ROUTING_LAYER=M8   fails on the routing layers
#   openroad -no_init -exit tests/cases/mutate_placement.tcl
#   make check-floorplan CHECK_ODB=build/flow/check/mutated.odb
#                                               fails on orientation, pins
#                                               and the first scan chain
#
# Every target prints PASS or FAIL with its figure. Any FAIL, a missing
# database or an error in the script exits with a non-zero status.

set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "flow setting $name is not set: run through make check-floorplan"
  }
  return $::env($name)
}

set results     [setting RESULTS_DIR]
set placed_odb  [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set floor_odb   "$results/2_floorplan.odb"
foreach file [list $placed_odb $floor_odb] {
  if {![file exists $file]} {
    error "missing database $file"
  }
}

# =============================================================================
# Utilisation at the floorplan
# =============================================================================
# Standard cells and macros over the core, taps and endcaps left out
set target_utilisation 52.0
set utilisation_margin 1.0

proc cell_area {block} {
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set floor_db [odb::dbDatabase_create]
odb::read_db $floor_db $floor_odb
set floor_block [[$floor_db getChip] getBlock]
set core        [$floor_block getCoreArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [cell_area $floor_block] cells macros
set utilisation [expr {100.0 * ($cells + $macros) / $core_area}]
verdict [expr {abs($utilisation - $target_utilisation) <= $utilisation_margin}] utilisation \
  [format "%.1f%% at the floorplan (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +- %.0f" \
    $utilisation $cells $macros $core_area $target_utilisation $utilisation_margin]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.4) <= 0.02}] aspect [format "core %.2f x %.2f um, %.3f:1" \
  [um [$core dx]] [um [$core dy]] $aspect]

# =============================================================================
# Placed design
# =============================================================================
read_db $placed_odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

lassign [cell_area $block] cells macros
puts [format "INFO  %-24s %.1f%% after placement, %d instances" utilisation \
  [expr {100.0 * ($cells + $macros) / (([um [$core dx]]) * [um [$core dy]])}] [llength [$block getInsts]]]

# -----------------------------------------------------------------------------
# Macros: orientation, place, pin channels, keep-outs
# -----------------------------------------------------------------------------
set min_channel   10.0
set table_channel 20.0
set keep_out      [expr {min([setting MACRO_ROWS_HALO_X], [setting MACRO_ROWS_HALO_Y])}]

set north_row {u_sym0 u_sym1 u_pulse u_deriv u_cov u_par}
set buffer_row {u_cap0 u_cap1 u_cap2 u_cap3}

array set macro_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> wrapper]} {
      set macro_of($wrapper) $inst
    } else {
      verdict 0 macro_name "[$inst getName] is not a wrapper's u_macro"
    }
  }
}
set missing {}
foreach wrapper [concat $north_row $buffer_row] {
  if {![info exists macro_of($wrapper)]} {
    lappend missing $wrapper
  }
}
verdict [expr {[llength $missing] == 0 && [array size macro_of] == 10}] macro_count \
  "[array size macro_of] macros, missing: [expr {$missing eq {} ? {none} : $missing}]"

foreach wrapper [lsort [array names macro_of]] {
  set inst   [set macro_of($wrapper)]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  verdict [expr {$orient eq "R0" || $orient eq "MY"}] orientation \
    "$wrapper [expr {$orient eq {R0} ? {N} : $orient eq {MY} ? {FN} : $orient}]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] macro_fixed \
    "$wrapper [$inst getPlacementStatus]"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    macro_in_core "$wrapper ([um [$box xMin]], [um [$box yMin]])"

  # Pins are on the master's west side: west in N, east in FN.
  set pin_east [expr {$orient eq "MY"}]
  set edge     [expr {$pin_east ? [$box xMax] : [$box xMin]}]
  set free     [expr {$pin_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other [array names macro_of] {
    if {$other eq $wrapper} {
      continue
    }
    set other_box [[set macro_of($other)] getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pin_east && [$other_box xMin] >= $edge} {
      set free [expr {min($free, [$other_box xMin] - $edge)}]
    } elseif {!$pin_east && [$other_box xMax] <= $edge} {
      set free [expr {min($free, $edge - [$other_box xMax])}]
    }
  }
  set needed [expr {[llength [[$inst getMaster] getMTerms]] > 500 ? $table_channel : $min_channel}]
  verdict [expr {[um $free] >= $needed}] pin_channel \
    [format "%s pins %s face %.1f um, at least %.0f" $wrapper [expr {$pin_east ? "east" : "west"}] [um $free] $needed]
}

foreach wrapper $north_row {
  if {[info exists macro_of($wrapper)]} {
    set box [[set macro_of($wrapper)] getBBox]
    verdict [expr {[$box yMin] > $core_mid_y && [$core yMax] - [$box yMax] <= 2200}] north_row \
      [format "%s top %.2f um under the core edge" $wrapper [um [expr {[$core yMax] - [$box yMax]}]]]
  }
}
foreach wrapper $buffer_row {
  if {[info exists macro_of($wrapper)]} {
    set box [[set macro_of($wrapper)] getBBox]
    verdict [expr {[$box yMin] < $core_mid_y && [$box yMax] > $core_mid_y && [$box xMax] < [$core xMin] + [$core dx] / 3}] \
      buffer_row [format "%s spans %.1f to %.1f um across the middle at %.1f um" \
        $wrapper [um [$box yMin]] [um [$box yMax]] [um $core_mid_y]]
  }
}

# No standard cell within the keep-out of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach wrapper [array names macro_of] {
    set box [[set macro_of($wrapper)] getBBox]
    set halo [expr {int($keep_out * 1000) - 1}]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] inside the keep-out of $wrapper"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells within $keep_out um of a macro"

# -----------------------------------------------------------------------------
# Pins: edges, layers, clock pins at the middle of their edge
# -----------------------------------------------------------------------------
set edge_of_group {
  {^smp_in_}                          west  {}
  {^(scan_en|test_mode|scan_in|scan_out|scan_clk)} west {}
  {^(smp_out_|frame_strobe|s_axi_)}   east  {}
  {^(clk_cfg|rst_cfg_n)$}             east  {}
  {^fec_in_data}                      north {M5 M7}
  {^(clk_est|clk_fec|rst_est_n)$}     north {}
  {^fec_out_data}                     south {M5 M7}
  {^(clk_smp|rst_smp_n)$}             south {}
}
set top_signal_layer [setting MAX_ROUTING_LAYER]
set top_number       [string range $top_signal_layer 1 end]

proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set wrong_side {}
set wrong_layer {}
set unmatched {}
set fec_span_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box   [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side  [pin_edge $box $die]
  if {[string range $layer 1 end] > $top_number} {
    lappend wrong_layer "$name on $layer"
  }
  set matched 0
  foreach {pattern expected layers} $edge_of_group {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$side ne $expected} {
        lappend wrong_side "$name $side"
      }
      if {$layers ne {} && $layer ni $layers} {
        lappend wrong_layer "$name on $layer"
      }
      break
    }
  }
  if {!$matched} {
    lappend unmatched $name
  }
  if {[regexp {^fec_} $name]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [$die dx] / 6 || $x > 5 * [$die dx] / 6} {
      incr fec_span_misses
    }
  }
}
verdict [expr {[llength $wrong_side] == 0 && [llength $unmatched] == 0}] pin_sides \
  "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4], [llength $unmatched] outside the plan [lrange $unmatched 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] off their layers [lrange $wrong_layer 0 4]"
verdict [expr {$fec_span_misses == 0}] fec_span "$fec_span_misses pass-through pins outside the middle two thirds"

foreach {clock edge} {clk_smp south clk_est north clk_cfg east scan_clk west} {
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  if {$edge in {north south}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [$die dx] / 2.0) / [$die dx]}]
  } else {
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - [$die dy] / 2.0) / [$die dy]}]
  }
  verdict [expr {$offset <= 0.05}] clock_pin [format "%s %.1f%% of its edge from the middle" $clock [expr {100 * $offset}]]
}

set west_samples 0
set east_samples 0
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[regexp {^smp_in_data} [$bterm getName]] && [$box yMax] > $core_mid_y} {
    incr west_samples
  }
  if {[regexp {^smp_out_data} [$bterm getName]] && [$box yMax] > $core_mid_y} {
    incr east_samples
  }
}
verdict [expr {$west_samples + $east_samples == 0}] sample_pins \
  "[expr {$west_samples + $east_samples}] sample pins in the northern half"

# =============================================================================
# Routing layers and power grid
# =============================================================================
verdict [expr {$top_signal_layer eq "M7"}] signal_layers \
  "[setting MIN_ROUTING_LAYER] to $top_signal_layer, clock from [setting MIN_CLK_ROUTING_LAYER]"
verdict [expr {[string range [setting MIN_CLK_ROUTING_LAYER] 1 end] <= $top_number}] clock_layers \
  "[setting MIN_CLK_ROUTING_LAYER] to $top_signal_layer"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set missing {}
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  verdict [expr {[llength $missing] == 0}] power_layers \
    "$supply straps on [lsort [dict keys $layers]], missing: [expr {$missing eq {} ? {none} : $missing}]"

  set pin_layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  verdict [expr {$pin_layers eq "M9"}] supply_pins "$supply pins on [expr {$pin_layers eq {} ? {nothing} : $pin_layers}]"
}

# Nothing but the supplies on M8 and M9
# Routed signal wires are read as well as special wires. A via is counted
# at its upper layer, which the decoder reports as the current layer.
set above 0
set decoder [odb::dbWireDecoder]
set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in $layer_opcodes && [[$decoder getLayer] getName] in {M8 M9}} {
      incr above
    }
  }
}
verdict [expr {$above == 0}] power_only_above "$above signal shapes on M8 or M9"

# =============================================================================
# Scan chains
# =============================================================================
set dont_use [setting DONT_USE_CELLS]
verdict [expr {[lsearch -glob $dont_use DFFHQx4*] >= 0}] scan_dont_use "DONT_USE_CELLS holds DFFHQx4"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQ|DFFL|DFFASR)} $master] && ![regexp {^u_(rst|occ|tmux)_} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan_flops "[llength $plain] flops without scan outside u_rst_*, u_occ_* and u_tmux_* [lrange $plain 0 3]"

# Clock domain from the clock pin back to a functional clock port
set functional_clocks {clk_smp clk_est clk_cfg clk_fec}
set domain_of_net [dict create]

proc net_domain {net} {
  global functional_clocks domain_of_net
  set id [$net getId]
  if {[dict exists $domain_of_net $id]} {
    return [dict get $domain_of_net $id]
  }
  dict set domain_of_net $id ""
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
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
  dict set domain_of_net $id $found
  return $found
}

proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [net_domain $net]}]
}

# Sinks of a net through buffers and inverters
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set found [concat $found [sinks [$output getNet]]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_flop {net} {
  foreach bterm [$net getBTerms] {
    if {[string match rst_*_n [$bterm getName]]} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [source_flop [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set chain_domains {clk_smp clk_smp clk_smp clk_smp clk_est clk_est clk_cfg clk_fec}
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode   [[$block findBTerm test_mode] getNet]
set chained [dict create]
set enable_pins [dict create]
foreach iterm [sinks $scan_enable] {
  dict set enable_pins $iterm 1
}
set mode_pins [dict create]
foreach iterm [sinks $test_mode] {
  dict set mode_pins $iterm 1
}

# Output port behind a net, through the port buffers of the flow and the ECO
proc port_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return ""
}

for {set index 0} {$index < 8} {incr index} {
  set expected [lindex $chain_domains $index]
  set problems {}
  set length 0
  set last ""
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      lappend problems "chain broken after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set next {}
    set gate {}
    foreach iterm [sinks $net] {
      set pin  [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        lappend next $inst
      } elseif {[regexp {^AND2} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        if {[string match "scan_out*" [port_behind [[$inst findITerm Y] getNet]]]} {
          lappend gate $inst
        }
      }
    }
    if {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        lappend problems "[$flop getName] in two chains"
        break
      }
      dict set chained [$flop getName] $index
      incr length
      set domain [flop_domain $flop]
      if {$domain ne $expected} {
        lappend problems "[$flop getName] in $domain"
      }
      if {[regexp {^u_(rst|occ|tmux)_} [$flop getName]]} {
        lappend problems "[$flop getName] must stay out"
      }
      if {![dict exists $enable_pins [$flop findITerm SE]]} {
        lappend problems "[$flop getName] SE not on scan_en"
      }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $next] > 1} {
      lappend problems "[llength $next] scan inputs on one net"
      break
    }
    if {[llength $gate] != 1} {
      lappend problems "no scan_out gate after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set gate [lindex $gate 0]
    set port [port_behind [[$gate findITerm Y] getNet]]
    if {$port ne "scan_out\[$index\]"} {
      lappend problems "chain ends on port '$port'"
    }
    if {![dict exists $mode_pins [$gate findITerm A]] && ![dict exists $mode_pins [$gate findITerm B]]} {
      lappend problems "scan_out gate not qualified by test_mode"
    }
    break
  }

  # The last flop must not be a synchroniser's first stage: sync_2ff's
  # stage1_q, or a flop sampling another domain or a port reset.
  if {$last ne ""} {
    set source [source_flop [[$last findITerm D] getNet]]
    if {[string match "*u_sync_*stage1_q*" [$last getName]] || $source eq "port" ||
        ($source ne "" && [flop_domain $source] ne [flop_domain $last])} {
      lappend problems "ends on first stage [$last getName]"
    }
  }
  verdict [expr {[llength $problems] == 0 && $length > 0}] "scan_chain_$index" \
    "$expected, $length flops[expr {$problems eq {} ? {} : ": [lrange $problems 0 3]"}]"
}

set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
verdict [expr {$loose == 0}] scan_coverage "[dict size $chained] flops chained, $loose scan flops outside the chains"

# =============================================================================
# Verdict
# =============================================================================
puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
