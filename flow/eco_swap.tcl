# =============================================================================
# eco_swap.tcl   Threshold swaps on the rerouted block
# =============================================================================
# The reroute of the ECO moves wires, so setup is judged again on the new
# routes. Cells on failing paths are swapped to their SLVT twins, which have
# the same footprint and pins, so no wire changes.
source [file join [file dirname [info script]] eco_load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set total 0

for {set round 0} {$round < 10} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst   [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> function flavour]} {
        continue
      }
      set twin [$db findMaster ${function}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  utl::info FLW 961 "round $round: $swapped cells swapped to SLVT"
  incr total $swapped
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 962 "$total cells swapped to SLVT"

report_worst_slack -max
report_worst_slack -min

# The database is not written here, because extract_parasitics drops the
# router's patches from it. The swaps are listed for eco_apply.tcl, which
# makes them on the database as it was read.
set listing [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
    puts $listing [list $name [[$inst getMaster] getName]]
  }
}
close $listing
