# =============================================================================
# eco_load.tcl   Routed database and parasitics for an ECO step
# =============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extracted parasitics at both corners
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read for each corner, because a single read leaves the fast corner
# on estimates.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_input.spef

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}

# -----------------------------------------------------------------------------
# Placement state before the edits
# -----------------------------------------------------------------------------
set ::eco_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Instances that are new or resized since eco_before, from this session
proc eco_changed_insts {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells move in legalisation. The others are locked
# around it and get their own status back.
proc eco_legalise {changed} {
  set moving {}
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && ![dict exists $moving $name]} {
      $inst setPlacementStatus [lindex [dict get $::eco_before $name] 1]
    }
  }
  check_placement -verbose
}
