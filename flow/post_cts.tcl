# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ============================================================================

# The flow's own repair after the tree is skipped: the constraints are read
# again first, so that each port delay counts from the mean clock arrival
# at the port registers, as sign-off measures it.
set ::clock_tree_built 1
source $::env(TBS_SDC)

# Clock nets over the fanout limit or spread too far are split first, so
# that the repair below and the routing see the final tree.
source [file join [file dirname $::env(POST_CTS_TCL)] clock_split.tcl]
set block [ord::get_db_block]
set fanout_splits [::tbs_clock::split_fanout $block cts_split]
set span_splits   [::tbs_clock::split_span $block $::env(TBS_CLOCK_SPAN_UM) cts_split]
utl::info FLW 972 "clock split: $fanout_splits buffers for fanout, $span_splits for span"

source [file join [file dirname $::env(POST_CTS_TCL)] clock_balance.tcl]
foreach clock_name {clk cmd_clk} {
  set stages [::tbs_balance::run $block $clock_name]
  utl::info FLW 984 "clock balance: $stages stages on $clock_name"
}

# A balancing stage takes over the registers of a net that also drives
# buffers, and the span split above passes such nets by, so the stage's
# net can join registers far apart: on route 14 one reached a register
# 1,000 um off and gave 175 ps of clock-pin slew at the typical corner.
# The nets that the balancing made are split to the span again.
set late_splits [::tbs_clock::split_span $block $::env(TBS_CLOCK_SPAN_UM) cts_balance_split]
utl::info FLW 996 "clock split after balancing: $late_splits buffers for span"

# The port budgets follow the balanced tree.
estimate_parasitics -placement
source $::env(TBS_SDC)

# The chains stitched after global placement are ordered again on the
# balanced tree, before the hold repair below inserts cells for any order.
source [file join [file dirname $::env(POST_CTS_TCL)] scan_chains.tcl]
::tbs_scan::restitch $block $::env(RESULTS_DIR)/scan_chains.txt
estimate_parasitics -placement

repair_design -max_wire_length $::env(TBS_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
