# =============================================================================
# eco_apply.tcl   Threshold swaps onto the routed database
# =============================================================================
read_db $::env(ECO_INPUT)

set db      [ord::get_db]
set block   [ord::get_db_block]
set applied 0
set listing [open $::env(RESULTS_DIR)/eco_swaps.txt r]

while {[gets $listing line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    utl::error FLW 971 "cannot swap $name to $master"
  }
  $inst swapMaster [$db findMaster $master]
  incr applied
}
close $listing
utl::info FLW 972 "$applied cells swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
