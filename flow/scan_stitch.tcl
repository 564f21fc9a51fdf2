# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]

::tbs_scan::stitch [ord::get_db_block] $::env(RESULTS_DIR)/scan_chains.txt
