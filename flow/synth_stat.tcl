# ============================================================================
# synth_stat.tcl  Cell count by module from a hierarchical synthesis
# ============================================================================
# yosys -c flow/synth_stat.tcl, with STAT_FILES (the RTL), STAT_LIBERTY (the
# slow standard cells), STAT_MACROS (the macros' Liberty) and STAT_REPORT set.
# The count leaves out buffers and tie cells, as sign-off counts logic cells.

yosys -import

set cells_lib $::env(STAT_LIBERTY)
read_liberty -overwrite -setattr liberty_cell -lib $cells_lib
foreach lib $::env(STAT_MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackboxes {}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend blackboxes --blackboxed-module $module
}

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top tbs \
  {*}$blackboxes {*}$::env(STAT_FILES)
setattr -unset init
hierarchy -check -top tbs

# ---------------------------------------------------------------- mapping
synth -top tbs -run :fine
synth -top tbs -run fine:
dfflibmap -liberty $cells_lib -dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2
opt
setundef -zero
abc -liberty $cells_lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold \
  -script $::env(FLOW_HOME)/scripts/abc_area.script -D 8695
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---------------------------------------------------------------- count
# Local logic cells of each module, times the instances of that module under
# the top, which hierarchy -top counts through the design.
proc local_count {module pattern} {
  return [llength [tee -q -s result.string select -list "$module/t:$pattern"]]
}

set modules [lsort [tee -q -s result.string select -list-mod =*]]
set instances [dict create tbs 1]
set pending {tbs}
while {[llength $pending]} {
  set parent [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach module $modules {
    if {$module eq $parent} continue
    set uses [llength [tee -q -s result.string select -list "$parent/t:$module"]]
    if {$uses == 0} continue
    dict incr instances $module [expr {$uses * [dict get $instances $parent]}]
    lappend pending $module
  }
}

set report [open $::env(STAT_REPORT) w]
puts $report [format "%-20s %9s %11s %7s %11s" module instances "cells each" flops "cells total"]
set total 0
set total_flops 0
dict for {module count} $instances {
  set cells [expr {[local_count $module sg13g2_*] - [local_count $module sg13g2_buf_*] \
                     - [local_count $module sg13g2_tie*]}]
  set flops [local_count $module sg13g2_dfrbpq_*]
  set total [expr {$total + $cells * $count}]
  set total_flops [expr {$total_flops + $flops * $count}]
  puts $report [format "%-20s %9d %11d %7d %11d" $module $count $cells $flops [expr {$cells * $count}]]
}
puts $report [format "%-20s %9s %11s %7d %11d" total "" "" $total_flops $total]
close $report
