# =============================================================================
# pre_final.tcl   Mesh resistance and netlist names before the final report
# =============================================================================

# -----------------------------------------------------------------------------
# Power mesh layers
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# The values are the extraction rules' figures for those layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# -----------------------------------------------------------------------------
# Net names that repeat a cell name
# -----------------------------------------------------------------------------
# insert_buffer numbers a buffer and its output net from one counter, so a
# buffer and net given the same stem share a name, and Verilog readers refuse
# the netlist. Such nets are renamed.
set block   [ord::get_db_block]
set renamed 0

foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 931 "$renamed nets renamed apart from cells"
