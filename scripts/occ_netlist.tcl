# =============================================================================
# occ_netlist.tcl   Controller cut and corner SDF from a routed database
# =============================================================================

proc fail {message} {
  puts "FAIL occ_netlist: $message"
  exit 1
}

set work $::env(OCC_WORK)

# -----------------------------------------------------------------------------
# Libraries of both corners
# -----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(OCC_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(OCC_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(OCC_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cut
# -----------------------------------------------------------------------------
# Every cell in the fan-in of the four switch outputs, through the switches'
# own flops, back to the block ports. This holds the clock and scan_clk
# trunks, the scan_en and test_mode buffer trees, the controllers and the
# test multiplexers.
set switches {u_occ_smp smp u_occ_est est u_tmux_cfg cfg u_tmux_fec fec}
set queue {}
array unset cut
foreach {switch domain} $switches {
  foreach cell {u_mode_mux u_mode_inv} {
    if {[$block findInst $switch.$cell] eq "NULL"} {
      fail "no instance $switch.$cell in the database"
    }
  }
  set inst [$block findInst $switch.u_mode_mux]
  set cut([$inst getName]) $inst
  lappend queue $inst
}

set ports {}
while {[llength $queue] > 0} {
  set inst  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "input [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {![info exists cut([$source getName])]} {
        set cut([$source getName]) $source
        lappend queue $source
      }
    }
  }
}

set ports [lsort -unique $ports]
if {$ports ne {clk_cfg clk_est clk_fec clk_smp scan_clk scan_en test_mode}} {
  fail "the switches reach the ports {$ports}"
}

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------
# Icarus cannot match an escaped name from an SDF, so every instance and net
# gets a plain name. A port net keeps the port's name.
proc plain {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ name
  return $name
}

array unset wire
array unset taken
proc wire_name {net} {
  global wire taken
  set key [$net getName]
  if {![info exists wire($key)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set name [[lindex $bterms 0] getName]
    } else {
      set name net_[plain $key]
    }
    if {[info exists taken($name)]} {
      fail "nets $key and $taken($name) both become $name"
    }
    set taken($name) $key
    set wire($key) $name
  }
  return $wire($key)
}

array unset instance_of
foreach name [array names cut] {
  set plain_name [plain $name]
  if {[info exists instance_of($plain_name)]} {
    fail "instances $name and $instance_of($plain_name) both become $plain_name"
  }
  set instance_of($plain_name) $name
}

# -----------------------------------------------------------------------------
# Stuck counter bit
# -----------------------------------------------------------------------------
# The bad input: bit 0 of one controller's pulse counter reads 1 in the
# simulation, so the enable falls after one pulse. The testbench forces the
# flop's QN net to 0, or its Q net to 1 where the flop has no QN, because a
# second driver in the netlist would leave the net's wire delays
# unannotated. The database is not written.
set stuck_net ""
set stuck_value 1'b0
if {$::env(OCC_STUCK) ne ""} {
  foreach name [array names cut] {
    if {[string match "[plain $::env(OCC_STUCK)]_pulse_count_q__0_*" [plain $name]]} {
      set output [$cut($name) findITerm QN]
      if {$output eq "NULL"} {
        set output [$cut($name) findITerm Q]
        set stuck_value 1'b1
      }
      if {$output eq "NULL"} {
        fail "$name has neither Q nor QN"
      }
      set stuck_net [$output getNet]
      puts "occ_netlist: [[$output getMTerm] getName] of $name held at $stuck_value"
    }
  }
  if {$stuck_net eq ""} {
    fail "no pulse counter bit 0 in $::env(OCC_STUCK)"
  }
}

# -----------------------------------------------------------------------------
# Plain mode multiplexer
# -----------------------------------------------------------------------------
# A bad input: every u_mode_mux selects by test_mode at its switch, A1 on
# the net of u_mode_inv/A and B1 on that of u_mode_inv/Y, as before the
# glitch-free switch. Each moved pin takes the wire delay of another load of
# its new net, which sdf_cut.py copies from occ_rewire.txt. The latches stay
# in the cut without loads. The database is not written.
array unset rewired
set rewire [open $work/occ_rewire.txt w]
if {$::env(OCC_PLAIN_MUX) ne ""} {
  foreach {switch domain} $switches {
    set mux      [$block findInst $switch.u_mode_mux]
    set inverter [$block findInst $switch.u_mode_inv]
    set select   [[$inverter findITerm A] getNet]
    set select_n [[$inverter findITerm Y] getNet]
    set like_n   ""
    foreach iterm [$select_n getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
        set like_n $iterm
        break
      }
    }
    foreach {pin net like} [list A1 $select [$inverter findITerm A] B1 $select_n $like_n] {
      if {[[$mux findITerm $pin] getNet] eq $net} {
        continue
      }
      if {$like eq ""} {
        fail "no load on [$net getName] to take the wire delay of $switch.u_mode_mux/$pin from"
      }
      set rewired([$mux getName],$pin) $net
      puts $rewire "[$mux getName] $pin [[$like getInst] getName] [[$like getMTerm] getName]"
      puts "occ_netlist: $switch.u_mode_mux/$pin on [$net getName]"
    }
  }
}
close $rewire

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Besides each root, the testbench sees the inverted test_mode and the clock
# of the flop that samples it, from which it counts the clk edges after a
# change. A switch without that flop takes test_mode at u_mode_mux.
array unset sample_clock
foreach {switch domain} $switches {
  set sample_clock($domain) [[$cut($switch.u_mode_mux) findITerm B2] getNet]
  foreach iterm [[[$cut($switch.u_mode_inv) findITerm Y] getNet] getITerms] {
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && $clock_pin ne "NULL"} {
      set sample_clock($domain) [$clock_pin getNet]
    }
  }
}

# The kit has behavioural models for the RVT cells only. The flavours share
# logic functions and pin names, so LVT and SLVT cells are simulated as RVT.
set netlist [open $work/occ_cut.v w]
set cells   [open $work/occ_cells.txt w]
puts $netlist "// Written by scripts/occ_netlist.tcl from [file tail $::env(OCC_ODB)]"
puts $netlist "`timescale 1ns/1ps"

set outputs {}
foreach {switch domain} $switches {
  lappend outputs root_$domain mode_$domain clock_$domain
}
puts $netlist "module occ_cut ("
foreach port {clk_smp clk_est clk_cfg clk_fec scan_clk scan_en test_mode} {
  puts $netlist "  input  $port,"
}
puts $netlist "  output [join $outputs ",\n  output "]"
puts $netlist ");"

set body {}
foreach name [lsort [array names cut]] {
  set inst   $cut($name)
  set master [[$inst getMaster] getName]
  set model  [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]
  set pins   {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[info exists rewired($name,[[$iterm getMTerm] getName])]} {
      set net $rewired($name,[[$iterm getMTerm] getName])
    }
    if {$net eq "NULL"} {
      continue
    }
    lappend pins ".[[$iterm getMTerm] getName]\([wire_name $net]\)"
  }
  lappend body "  $model [plain $name] ([join $pins {, }]);"
  puts $cells "$name [plain $name] $master"
}

foreach key [lsort [array names wire]] {
  if {[lsearch -exact $ports $wire($key)] < 0} {
    puts $netlist "  wire $wire($key);"
  }
}
puts $netlist [join $body \n]
foreach {switch domain} $switches {
  puts $netlist "  assign root_$domain = [wire_name [[$cut($switch.u_mode_mux) findITerm Y] getNet]];"
  puts $netlist "  assign mode_$domain = [wire_name [[$cut($switch.u_mode_inv) findITerm Y] getNet]];"
  puts $netlist "  assign clock_$domain = [wire_name $sample_clock($domain)];"
}
puts $netlist "endmodule"
close $netlist
close $cells

set fault [open $work/occ_fault.svh w]
puts $fault "// Written by scripts/occ_netlist.tcl"
if {$stuck_net ne ""} {
  puts $fault "initial force dut.[wire_name $stuck_net] = $stuck_value;"
}
close $fault
puts "occ_netlist: [array size cut] cells from ports {$ports} to u_occ_smp, u_occ_est, u_tmux_cfg and u_tmux_fec"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# ASAP7 has one extraction rule set, so an extraction here serves both
# corners.
if {$::env(OCC_SPEF_SLOW) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $work/extracted.spef
  set spef_slow $work/extracted.spef
  set spef_fast $work/extracted.spef
} else {
  set spef_slow $::env(OCC_SPEF_SLOW)
  set spef_fast $::env(OCC_SPEF_FAST)
}

# -----------------------------------------------------------------------------
# Delays
# -----------------------------------------------------------------------------
# The SDF does not depend on the mode, because the func, shift and capture
# constraints gave the same file. Capture is read, in which both controllers
# pulse.
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

write_sdf -corner slow -no_timestamp -no_version $work/slow_full.sdf
write_sdf -corner fast -no_timestamp -no_version $work/fast_full.sdf
puts "occ_netlist: SDF written for slow and fast"
