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
# Every cell in the fan-in of the two controller outputs, through the
# controllers' own flops, back to the block ports. This holds the clock and
# scan_clk trunks, the scan_en and test_mode buffer trees and the controllers.
set roots {u_occ_smp u_occ_est}
set queue {}
array unset cut
foreach occ $roots {
  set inst [$block findInst $occ.u_mode_mux]
  if {$inst eq "NULL"} {
    fail "no instance $occ.u_mode_mux in the database"
  }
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
if {$ports ne {clk_est clk_smp scan_clk scan_en test_mode}} {
  fail "the controllers reach the ports {$ports}"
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
# flop's QN net to 0, because a second driver in the netlist would leave
# the net's wire delays unannotated. The database is not written.
set stuck_net ""
if {$::env(OCC_STUCK) ne ""} {
  foreach name [array names cut] {
    if {[string match "[plain $::env(OCC_STUCK)]_pulse_count_q__0_*" [plain $name]]} {
      set stuck_net [[$cut($name) findITerm QN] getNet]
      puts "occ_netlist: QN of $name held at 0"
    }
  }
  if {$stuck_net eq ""} {
    fail "no pulse counter bit 0 in $::env(OCC_STUCK)"
  }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# The kit has behavioural models for the RVT cells only. The flavours share
# logic functions and pin names, so LVT and SLVT cells are simulated as RVT.
set netlist [open $work/occ_cut.v w]
set cells   [open $work/occ_cells.txt w]
puts $netlist "// Written by scripts/occ_netlist.tcl from [file tail $::env(OCC_ODB)]"
puts $netlist "`timescale 1ns/1ps"
puts $netlist "module occ_cut ("
puts $netlist "  input  clk_smp,"
puts $netlist "  input  clk_est,"
puts $netlist "  input  scan_clk,"
puts $netlist "  input  scan_en,"
puts $netlist "  input  test_mode,"
puts $netlist "  output root_smp,"
puts $netlist "  output root_est"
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
puts $netlist "  assign root_smp = [wire_name [[$cut(u_occ_smp.u_mode_mux) findITerm Y] getNet]];"
puts $netlist "  assign root_est = [wire_name [[$cut(u_occ_est.u_mode_mux) findITerm Y] getNet]];"
puts $netlist "endmodule"
close $netlist
close $cells

set fault [open $work/occ_fault.svh w]
puts $fault "// Written by scripts/occ_netlist.tcl"
if {$stuck_net ne ""} {
  puts $fault "initial force dut.[wire_name $stuck_net] = 1'b0;"
}
close $fault
puts "occ_netlist: [array size cut] cells from ports {$ports} to u_occ_smp and u_occ_est"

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
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

write_sdf -corner slow -no_timestamp -no_version $work/slow_full.sdf
write_sdf -corner fast -no_timestamp -no_version $work/fast_full.sdf
puts "occ_netlist: SDF written for slow and fast"
