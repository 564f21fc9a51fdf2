# ============================================================================
# power.tcl  Standard-cell power of each bench activity
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------- libraries
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
foreach library $libraries {
  read_liberty $library
  puts "LIBERTY $library"
}

# ---------------------------------------------------------------- design
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------- parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# ---------------------------------------------------------------- activity
foreach {run saif} $::env(POWER_SAIFS) {
  read_saif -scope dut $saif
  puts "ANNOTATION $run begin"
  report_activity_annotation
  puts "ANNOTATION $run end"
  puts "REPORT $run begin"
  report_power -digits 6
  puts "REPORT $run end"
}
