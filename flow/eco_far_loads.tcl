# =============================================================================
# eco_far_loads.tcl   Buffers for the far loads of nets over the slew limit
# =============================================================================
# repair_design judges a net with its own wire estimate, and on a routed net
# that estimate can miss what the extracted wire gives. In route9 two nets
# stayed over the 320 ps slew limit at SS through every slew round:
# test_mode, driven from its west-edge port straight to 17 loads about
# 100 µm away (455 ps at SS; case analysis holds it, so repair_design left
# it alone), and one OR3x4 net with a single load 90 µm from the driver
# (333 ps). Sign-off measures slew on every pin, held or not.
#
# eco_buffer_far_loads reads the max-slew violators from the timer (with
# the SPEF that the caller read), and for each violating net puts a strong
# buffer a third of the way from the driver towards the loads that lie more
# than ECO_FAR_UM (20 µm) from it, and moves those loads to the buffer. The
# next slew round judges the result on its own extracted wires.

proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [string match ---* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "eco_far_loads: unread line of the slew report: $line"
    }
    dict set pins $pin $slack
  }
  return $pins
}

proc eco_point {iterm_or_bterm} {
  if {[string match *dbBTerm* $iterm_or_bterm] || [catch {$iterm_or_bterm getInst}]} {
    set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
  } else {
    set box [[$iterm_or_bterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_buffer_far_loads {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set far   [expr {[info exists ::env(ECO_FAR_UM)] ? $::env(ECO_FAR_UM) : 20} * $dbu]
  set cell  BUFx12f_ASAP7_75t_R
  set stem  [file rootname [file tail $::env(ECO_OUTPUT)]]
  set nets {}
  dict for {pin slack} [eco_slew_violators] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      set sta_pin [get_ports -quiet $pin]
    }
    if {$sta_pin eq ""} {
      error "eco_far_loads: slew violator $pin is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net eq ""} {
      error "eco_far_loads: slew violator $pin has no net"
    }
    dict set nets [get_full_name $net] 1
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq ""} {
      error "eco_far_loads: net $name has no driver"
    }
    lassign [eco_point $driver] dx dy
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_point $iterm] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $far} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sx $lx
        incr sy $ly
      }
    }
    if {$loads eq ""} {
      utl::warn FLW 958 "net $name is over the slew limit with no load beyond the reach; left to repair_design"
      continue
    }
    set n  [llength $loads]
    set bx [expr {($dx + ($sx / $n - $dx) / 3.0) / $dbu}]
    set by [expr {($dy + ($sy / $n - $dy) / 3.0) / $dbu}]
    set buffer ${stem}_far$count
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins [get_pins $loads] \
      -location [list $bx $by] -buffer_name $buffer
    utl::info FLW 957 "net $name: $buffer ($cell) at ([format %.1f $bx], [format %.1f $by]) µm drives $n far loads"
    incr count
  }
  return $count
}
