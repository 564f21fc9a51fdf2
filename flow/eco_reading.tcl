# ============================================================================
# eco_reading.tcl  Slack of one mode and corner as sign-off reads it
# ============================================================================

# Sign-off times each mode and corner in a session of its own, and the port
# budgets count from that corner's mean clock arrival alone, so this script
# loads one corner and one mode. The database is only read.
set corner $::env(TBS_READ_CORNER)
set mode   $::env(TBS_READ_MODE)
set key    [dict get {slow SLOW fast FAST} $corner]

suppress_message STA 1212
foreach library [concat $::env(TBS_CELL_LIB_$key) $::env(TBS_SRAM_LIBS_$key)] { read_liberty $library }
read_db $::env(TBS_READ_ODB)
read_spef $::env(TBS_READ_SPEF)

# ---------------------------------------------------------------- mode
# scan_en and test_mode are held as in sign-off's modes. The parasitics are
# read again after the constraints, whose loads would otherwise be timed
# on the reduced nets of the arrival measurement.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::clock_tree_built 1
source $::env(TBS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TBS_READ_SPEF)

# ---------------------------------------------------------------- slack
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates [sta::find_pin "[$inst getName]/GATE"]
  }
}
# The path ends go with the next search, so the slack is taken at once.
set gate_ends [find_timing_paths -to $gates -path_delay max -group_path_count 1]
if {![llength $gate_ends]} { error "eco_reading: no timed clock-gate enable among [llength $gates] gates" }
set gate_slack [sta::time_sta_ui [[lindex $gate_ends 0] slack]]

puts [format "ECO_READING %-5s %-4s setup %7.3f  hold %7.3f  gate %7.3f" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] $gate_slack]

set report $::env(TBS_READ_REPORT)
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -to $gates -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
