# ============================================================================
# spoil_floorplan.tcl  Faulty copy of a placed block for the checks
# ============================================================================
# openroad -no_init -exit flow/spoil_floorplan.tcl, with CHECK_ODB the placed
# database and SPOILED_ODB the copy to write.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# u_hist_ram[1] turned to R0 in its place, which points its pins at the
# back of u_hist_ram[2], and u_hist_ram[3] moved up across channel B and
# 10 um into u_hist_ram[2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  if {[regexp {^u_hist_ram\\?\[1\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x0 $y0
  } elseif {[regexp {^u_hist_ram\\?\[3\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x0 [expr {$y0 + 130 * $dbu}]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts [format "spoiled: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# one standard cell into the monitor keep-out, and one supply pin loose
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  $inst setLocation [expr {[$core xMax] - 100 * $dbu}] [expr {[$core yMax] - 100 * $dbu}]
  puts "spoiled: [$inst getName] moved into the keep-out"
  set loose [$inst findITerm VDD]
  $loose disconnect
  puts "spoiled: [$inst getName]/VDD disconnected"
  break
}

write_db $::env(SPOILED_ODB)
