# ============================================================================
# picture_dump.tcl  Outline, macros and cells of a block for picture.py
# ============================================================================
# openroad -no_init -exit flow/picture_dump.tcl, with PICTURE_ODB and
# PICTURE_DUMP set. Registers are grouped by their top-level instance; other
# cells lost their module names in flat synthesis and form one group.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_DUMP) w]

proc box_um {box} {
  global dbu
  return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [box_um [$inst getBBox]]"
  } elseif {![$master isFiller]} {
    set group logic
    if {[string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
      set group [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
      regsub {\[\d+\]$} $group {} group
      regsub {^u_} $group {} group
    }
    puts $out "cell $group [box_um [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {$box ne "NULL"} { puts $out "pin [box_um $box]" }
}
close $out
