# =============================================================================
# dpl_reach.tcl   Legalisation with a wider reach where the stock one fails
# =============================================================================
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL) and by every ECO step.
# Repair after global routing puts long-wire buffers on the wire's route.
# Legalisation looks for a site only within 500 sites and 100 rows of that
# spot, and the stock flow stops where it finds none: in the first build of
# commit eaf2ea6, two of the 210 buffers that repair inserted after global
# routing found no site (DPL-0036). Where the stock call fails, it is repeated with a reach of
# 100 µm in each direction, which spans the largest SRAM. A call that
# succeeds is left as it is, so a run that needs no retry is unchanged.
if {[info commands ::dpl_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[catch {::dpl_stock_detailed_placement {*}$args} message]} {
      utl::warn FLW 960 "legalisation failed ($message), repeated with a reach of 100 um"
      ::dpl_stock_detailed_placement -max_displacement {100 100} {*}$args
    }
  }
}
