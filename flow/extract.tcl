# ============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of its own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that goes on to write the database reads the SPEF written here.
source flow/common.tcl
read_libraries
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
