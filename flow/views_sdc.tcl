# =============================================================================
# views_sdc.tcl   Standalone SDC of one mode and corner
# =============================================================================
source [file dirname [info script]]/views_load.tcl

# -----------------------------------------------------------------------------
# Mode constraints as sign-off reads them
# -----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival at
# this corner, so each corner gets an SDC of its own.
set ::clock_tree_built 1
cd [file dirname [info script]]/..
source constraints/$mode.sdc

write_sdc -no_timestamp -digits 6 $::env(VIEWS_DIR)/$name.sdc
