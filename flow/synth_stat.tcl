# ============================================================================
# synth_stat.tcl  Cell count by module from a hierarchical synthesis
# ============================================================================
# yosys -c flow/synth_stat.tcl, with STAT_FILES (the RTL), STAT_LIBERTY (the
# slow standard cells), STAT_MACROS (the macros' Liberty) and STAT_REPORT set.
# The count leaves out buffers and tie cells, as sign-off counts logic cells,
# and gives each module's cells summed over its instances.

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
# The front end gives every instance a module of its own, named after the
# module and the instance path (tbs_sync$tbs.u_cmd_cdc.u_read_pointer_sync),
# so the local counts of the copies add up by module.
package require json
tee -q -o $::env(STAT_REPORT).json stat -json
set channel [open $::env(STAT_REPORT).json]
set stat [json::json2dict [read $channel]]
close $channel

set cells  [dict create]
set flops  [dict create]
set copies [dict create]
dict for {name module} [dict get $stat modules] {
  set base [lindex [split [string trimleft $name \\] \$] 0]
  dict incr copies $base
  dict incr cells $base 0
  dict incr flops $base 0
  if {![dict exists $module num_cells_by_type]} continue
  dict for {type count} [dict get $module num_cells_by_type] {
    if {![string match sg13g2_* $type]} continue
    if {[string match sg13g2_buf_* $type] || [string match sg13g2_tie* $type]} continue
    dict incr cells $base $count
    if {[string match sg13g2_dfrbp* $type]} { dict incr flops $base $count }
  }
}

set report [open $::env(STAT_REPORT) w]
puts $report [format "%-18s %9s %8s %8s" module instances flops cells]
set total 0
set total_flops 0
foreach base [lsort [dict keys $cells]] {
  puts $report [format "%-18s %9d %8d %8d" $base [dict get $copies $base] [dict get $flops $base] [dict get $cells $base]]
  incr total [dict get $cells $base]
  incr total_flops [dict get $flops $base]
}
puts $report [format "%-18s %9s %8d %8d" total "" $total_flops $total]
close $report
