# ============================================================================
# report_func.tcl  Worst slack of a stored database by mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# ---------------------------------------------------------------- parasitics
# A routed database timed on placement estimates would read far too well,
# so it needs its extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set spef $::env(REPORT_SPEF)
set stem [file rootname $spef]
if {$spef eq ""} {
  if {$routed} {
    error "report_func: $::env(REPORT_ODB) is routed and needs SPEF"
  }
  set parasitics "placement estimate"
} elseif {[file exists ${stem}_slow.spef] && [file exists ${stem}_fast.spef]} {
  set parasitics "[file tail $stem] per corner"
} elseif {[file exists $spef]} {
  set parasitics "[file tail $spef] nominal"
} else {
  error "report_func: no extraction at $spef"
}

proc read_parasitics {spef stem} {
  if {$spef eq ""} {
    estimate_parasitics -placement
  } elseif {[file exists ${stem}_slow.spef] && [file exists ${stem}_fast.spef]} {
    read_spef -corner slow ${stem}_slow.spef
    read_spef -corner fast ${stem}_fast.spef
  } else {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

# ---------------------------------------------------------------- mode
# The flow's own mode leaves scan_en and test_mode free. Sign-off's func
# mode holds both low.
if {$::env(REPORT_MODE) eq "flow"} {
  set ::env(SDC_TEST_PINS_FREE) 1
  unset -nocomplain ::env(SIGNOFF_MODE)
} elseif {$::env(REPORT_MODE) eq "func"} {
  unset -nocomplain ::env(SDC_TEST_PINS_FREE)
  set ::env(SIGNOFF_MODE) func
} else {
  error "report_func: mode must be flow or func, not $::env(REPORT_MODE)"
}

# The port budgets count from the mean clock arrival that the SDC measures,
# so the parasitics are read before it, and again after its loads, as
# sign-off reads them.
read_parasitics $spef $stem
set ::clock_tree_built $::env(REPORT_TREE)
read_sdc $::env(TBS_SDC)
read_parasitics $spef $stem

# ---------------------------------------------------------------- timing
set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns  [sta::worst_slack -corner fast -min]
set hold_tns  [sta::total_negative_slack -corner fast -min]

puts [format "REPORT_FUNC %-4s  setup %8.3f ns  tns %10.3f ns  hold %8.3f ns  tns %8.3f ns  %s" \
  $::env(REPORT_MODE) $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
report_checks -path_delay max -corner slow -group_path_count 3 -format summary -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format summary -digits 3
