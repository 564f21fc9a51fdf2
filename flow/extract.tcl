# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# Runs in a session of its own, because extraction alters the wires of the
# database that it reads. The kit's extraction rules are nominal only, and
# sign-off takes their capacitance times 1.12 at the slow corner and times
# 0.88 at the fast one. Besides the nominal EXTRACT_SPEF, the same scaling
# is written to one file a corner (<stem>_slow.spef, <stem>_fast.spef), so
# that the repair sees the capacitance that sign-off judges.
# adjust_rc scales from the nominal extraction each time it is called.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

set stem [file rootname $::env(EXTRACT_SPEF)]
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef ${stem}_${corner}.spef
}
