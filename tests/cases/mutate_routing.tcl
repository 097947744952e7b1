# =============================================================================
# mutate_routing.tcl   Routed database with a signal wire on M8
# =============================================================================

read_db $::env(MUTATE_FROM)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]

# A 10 um wire on M8 added to the routes of scan_en, east from its pin
set bterm [$block findBTerm scan_en]
set net   [$bterm getNet]
set wire  [$net getWire]
if {$wire eq "NULL"} {
  error "scan_en has no routed wire in $::env(MUTATE_FROM)"
}
set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x   [$pin xMax]
set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10000}] $y
$encoder end
puts "mutate_routing: [$net getName] has a wire on M8 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

file mkdir [file dirname $::env(MUTATE_TO)]
write_db $::env(MUTATE_TO)
