# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ============================================================================

# The flow's own repair after the tree is skipped: the constraints are read
# again first, so that each port delay counts from the mean clock arrival
# at the port registers, as sign-off measures it.
set ::clock_tree_built 1
source $::env(TBS_SDC)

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
