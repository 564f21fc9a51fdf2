# ============================================================================
# macros.tcl  SRAM columns, orientations and halos
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

# ---------------------------------------------------------------- lookup
# Wrappers are instance arrays, so the index is the first bracketed number
# in the flat name (u_hist_ram[2].u_macro, or escaped u_hist_ram\[2\].u_macro).
proc macros_of {block master prefix} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![regexp "^${prefix}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> index]} {
      utl::error FLW 901 "$name of $master does not belong to $prefix"
    }
    if {[dict exists $found $index]} {
      utl::error FLW 902 "$prefix has two macros at index $index"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
    utl::error FLW 903 "$prefix needs macros 0 to 3 of $master, found [dict keys $found]"
  }
  return $found
}

# ---------------------------------------------------------------- columns
# Each column is stacked from the north core edge down, its x on the site
# grid. R0 has its pins on
# the south edge and MX on the north, so each channel is faced by the pins
# of the macro above and below it. Macros 1 and 2 stand back to back.
set channel [expr {round(120.0 * $dbu)}]
set x_grid  [expr {round(0.48 * $dbu)}]

proc place_column {block macros x_offset channel back x_grid} {
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + $x_offset + $x_grid / 2) / $x_grid * $x_grid}]
  set top [$core yMax]
  foreach index {0 1 2 3} orient {R0 MX R0 MX} gap [list $channel $back $channel 0] {
    set inst   [dict get $macros $index]
    set height [[$inst getMaster] getHeight]
    set y [expr {$top - $height}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 904 [format "%s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    set top [expr {$y - $gap}]
  }
}

set hist_macros  [macros_of $block RM_IHPSG13_2P_512x32_c2_bm_bist u_hist_ram]
set event_macros [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist u_event_ram]
# Macros 1 and 2 abutted at first, and their edge shapes on Metal2 broke
# M2.b in 2,327 places, so their backs are two halos apart.
set back [expr {2 * $halo}]
# The outline at RTL freeze widened the centre column by 80 um, so the
# event column starts 1,460 um from the core's west edge.
place_column $block $hist_macros  [expr {round(260.0 * $dbu)}]  $channel $back $x_grid
place_column $block $event_macros [expr {round(1460.0 * $dbu)}] $channel $back $x_grid

# ---------------------------------------------------------------- halos
# Hard blockages on the west, east and back edges of every macro. The pin
# edges face the channels, where the read-modify-write registers sit.
proc clip {value low high} {
  return [expr {max($low, min($high, $value))}]
}

foreach inst [concat [dict values $hist_macros] [dict values $event_macros]] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getOrient] eq "R0"} {
    set back_y0 $y1
    set back_y1 [expr {$y1 + $halo}]
    set side_y0 $y0
    set side_y1 $back_y1
  } else {
    set back_y0 [expr {$y0 - $halo}]
    set back_y1 $y0
    set side_y0 $back_y0
    set side_y1 $y1
  }
  set side_y0 [clip $side_y0 [$core yMin] [$core yMax]]
  set side_y1 [clip $side_y1 [$core yMin] [$core yMax]]
  odb::dbBlockage_create $block [expr {$x0 - $halo}] $side_y0 $x0 $side_y1
  odb::dbBlockage_create $block $x1 $side_y0 [expr {$x1 + $halo}] $side_y1
  if {$back_y1 <= [$core yMax] && $back_y0 >= [$core yMin]} {
    odb::dbBlockage_create $block [expr {$x0 - $halo}] $back_y0 [expr {$x1 + $halo}] $back_y1
  }
}
