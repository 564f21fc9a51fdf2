# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# Runs in a session of its own, because extraction alters the wires of the
# database that it reads.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
