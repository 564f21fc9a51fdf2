# ============================================================================
# power.tcl  Standard-cell power of each bench activity
# ============================================================================

# ---------------------------------------------------------------- libraries
# The typical corner's files, as flow/libs.mk names them.
foreach name {TBS_CELL_LIB_TYP TBS_SRAM_LIBS_TYP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "POWER FAIL: $name is not set"; exit 1 }
}
set libraries [concat $::env(TBS_CELL_LIB_TYP) $::env(TBS_SRAM_LIBS_TYP)]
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
