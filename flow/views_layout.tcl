# =============================================================================
# views_layout.tcl   Abstract LEF and netlists of the final database
# =============================================================================
read_db $::env(VIEWS_ODB)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Pins keep their layers and edges. Every layer that the block uses, M1 to
# M9, is blocked over the whole outline, so the chip routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/astilbe_tical.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Fillers, decaps and taps have no logic, so the timing netlist leaves them
# out. The physical netlist keeps them, with their supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/astilbe_tical.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/astilbe_tical_physical.v
