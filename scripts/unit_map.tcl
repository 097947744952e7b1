# =============================================================================
# unit_map.tcl   Cell boxes, nets and wires for the unit picture
# =============================================================================
# Usage: ODB=6_final.odb OUT=units.txt openroad -exit -no_init scripts/unit_map.tcl
# Coordinates are written in database units. scripts/unit_map.py draws them.
set odb $::env(ODB)
set out_path $::env(OUT)
if {![file exists $odb]} {
  puts stderr "unit_map: no database $odb"
  exit 2
}
read_db $odb
set block [ord::get_db_block]
set out [open $out_path w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# -----------------------------------------------------------------------------
# Outline, macros and fences
# -----------------------------------------------------------------------------
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die [$block getName] [$block getDieArea]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts $out [box_line macro [$inst getName] [$inst getBBox]]
  }
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region [$region getName] $box]
  }
}

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------
# Taps, fill and decaps are physical only and are left out.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set index([$inst getId]) $count
  incr count
  puts $out [box_line cell [$inst getName] [$inst getBBox]]
}
if {$count == 0} {
  puts stderr "unit_map: no standard cells in $odb"
  exit 2
}

# -----------------------------------------------------------------------------
# Signal nets, as lists of cell indices
# -----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[info exists index($id)]} {
      lappend cells $index($id)
    }
  }
  if {[llength $cells] > 1} {
    puts $out "net $cells"
  }
}

# -----------------------------------------------------------------------------
# Routed wire segments, vias left out
# -----------------------------------------------------------------------------
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set segments 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {![$rect isVia]} {
        puts $out [box_line wire [[$shape cget -layer] getName] $rect]
        incr segments
      }
    }
  }
}
close $out
puts "unit_map: $count cells, $segments wire segments in $out_path"
