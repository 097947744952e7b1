# =============================================================================
# views_load.tcl   Final database and parasitics at one corner
# =============================================================================
suppress_message STA 1212

set corner    $::env(VIEWS_CORNER)
set libraries [dict get [list SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  read_liberty $library
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_DIR)/astilbe_tical_${corner}.spef

set mode $::env(VIEWS_MODE)
set name astilbe_tical_${mode}_${corner}
