# ============================================================================
# report_stage.tcl  Timing and congestion of a placed block
# ============================================================================
# Run through the flow's 'run' target, with REPORT_ODB, REPORT_MODE (func or
# shift), REPORT_DIR and REPORT_TREE (1 once the clock tree is built) set.
# Setup is reported at the slow corner and hold at the fast one, with the
# sign-off constraints of the mode, on the parasitics of REPORT_SPEF if it
# is set and on placement estimates otherwise.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
set ::clock_tree_built $::env(REPORT_TREE)
read_sdc $::env(TBS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- timing
set prefix $::env(REPORT_DIR)/$::env(REPORT_MODE)
report_tns -digits 3 > $prefix.summary.txt
report_wns -digits 3 >> $prefix.summary.txt
report_worst_slack -max -digits 3 >> $prefix.summary.txt
report_worst_slack -min -digits 3 >> $prefix.summary.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 >> $prefix.summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $prefix.paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $prefix.electrical.txt

# endpoints by the module of their register
set by_module [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [$end pin]]
  set module [lindex [split $pin .] 0]
  if {[string first / $module] >= 0} { set module top }
  dict incr by_module $module
}
set out [open $prefix.failing_by_module.txt w]
dict for {module count} $by_module { puts $out [format "%-24s %6d" $module $count] }
close $out

# ---------------------------------------------------------------- clocks
if {$::env(REPORT_TREE)} {
  report_clock_skew -setup -digits 3 > $prefix.clocks.txt
  report_clock_min_period >> $prefix.clocks.txt
}

# ---------------------------------------------------------------- congestion
if {$::env(REPORT_MODE) eq "func" && ![info exists ::env(REPORT_SPEF)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
}
