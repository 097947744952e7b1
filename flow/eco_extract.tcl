# =============================================================================
# eco_extract.tcl   Parasitics of a routed database for the ECO
# =============================================================================
# This session writes no database, because extract_parasitics drops the
# router's patches from the block that it extracts.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
