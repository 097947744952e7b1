# =============================================================================
# slvt_share.tcl   SLVT share of the standard cells
# =============================================================================
# Usage: openroad -exit -no_init scripts/slvt_share.tcl
# Environment: ODB, and LIMIT_PCT (default 28; a lower value shows the
# check failing on a good database).
set odb $::env(ODB)
set limit 28.0
if {[info exists ::env(LIMIT_PCT)]} {
  set limit $::env(LIMIT_PCT)
}

# A limit that is not a number would be compared as a string
if {![string is double -strict $limit]} {
  puts stderr "slvt_share: LIMIT_PCT '$limit' is not a number"
  exit 2
}

if {![file exists $odb]} {
  puts stderr "slvt_share: no database $odb"
  exit 2
}
read_db $odb

# Count logic cells
# Taps, fill and decap cells are physical only and are left out.
set total 0
set slvt 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} {
    lappend unknown $name
  }
}

# A cell of no known threshold flavour would count as not SLVT
if {[llength $unknown] > 0} {
  puts stderr "slvt_share: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 2
}

if {$total == 0} {
  puts stderr "slvt_share: no standard cells in $odb"
  exit 2
}

set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share: %d of %d cells SLVT, %.2f%% (limit %.1f%%) %s" $slvt $total $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
