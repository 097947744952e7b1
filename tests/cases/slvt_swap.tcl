# =============================================================================
# slvt_swap.tcl   Placed database with too many SLVT cells
# =============================================================================

read_db $::env(MUTATE_FROM)
set block [ord::get_db_block]
set db    [ord::get_db]

# Every third RVT or LVT logic cell to its SLVT twin
set index   0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(MUTATE_TO)]
write_db $::env(MUTATE_TO)
