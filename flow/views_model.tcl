# =============================================================================
# views_model.tcl   Liberty timing model of one mode and corner
# =============================================================================
source [file dirname [info script]]/views_load.tcl

# -----------------------------------------------------------------------------
# Standalone SDC without the port environment
# -----------------------------------------------------------------------------
# write_timing_model folds the clock port's driving cell into every arc, where
# the chip's own clock net belongs. The driving cells and output loads of the
# standalone SDC are therefore left out.
set left_out 0
foreach command {set_driving_cell set_load} {
  rename ::$command {}
  proc ::$command {args} {
    incr ::left_out
  }
}

read_sdc $::env(VIEWS_DIR)/$name.sdc
if {$left_out == 0} {
  utl::error FLW 960 "$name.sdc holds no driving cell or load"
}
write_sdc -no_timestamp -digits 6 $::env(VIEWS_WORK)/${name}_model.sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
write_timing_model -library_name $name -cell_name astilbe_tical $::env(VIEWS_DIR)/$name.lib
