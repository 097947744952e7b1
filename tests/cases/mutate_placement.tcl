# =============================================================================
# mutate_placement.tcl   Placed database that breaks the floorplan check
# =============================================================================

set source_odb [expr {[info exists ::env(MUTATE_FROM)] ? $::env(MUTATE_FROM) : "build/flow/results/asap7/astilbe_tical/base/3_place.odb"}]
set target_odb [expr {[info exists ::env(MUTATE_TO)] ? $::env(MUTATE_TO) : "build/flow/check/mutated.odb"}]

read_db $source_odb
set block [ord::get_db_block]

# Pulse table turned to S
foreach inst [$block getInsts] {
  if {[regexp {^u_pulse[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}

# clk_est moved to the west edge
set bpin [lindex [[$block findBTerm clk_est] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 60000 240 60024

# First flop of chain 0 taken off scan_in[0]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# A logic cell moved to 1 um east of the parameter store, inside its keep-out
set macro [$block findInst u_par.u_macro]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[[$macro getBBox] xMax] + 1000}] [[$macro getBBox] yMin]
    puts "mutate_placement: [$inst getName] moved into the keep-out of u_par"
    break
  }
}

file mkdir [file dirname $target_odb]
write_db $target_odb
