# =============================================================================
# mutate_floorplan.tcl   Floorplan database with a narrowed core
# =============================================================================

read_db $::env(MUTATE_FROM)
set block [ord::get_db_block]

# Core 10% narrower on the east side, as a floorplan made at the wrong size
set core [$block getCoreArea]
set narrow [expr {[$core xMax] - [$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $narrow [$core yMax]]
puts "mutate_floorplan: core now [expr {[[$block getCoreArea] dx] / 1000.0}] um wide"

file mkdir [file dirname $::env(MUTATE_TO)]
write_db $::env(MUTATE_TO)
