# ============================================================================
# check_keepout.tcl  No instance or wire in the monitor keep-out
# ============================================================================

proc fail {message} {
  puts "KEEPOUT FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  fail "missing database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : {(LAYOUT_ODB not set)}}]"
}
if {![info exists ::env(KEEPOUT_UM)] || ![string is double -strict $::env(KEEPOUT_UM)] || $::env(KEEPOUT_UM) <= 0} {
  fail "KEEPOUT_UM is not a positive number"
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- keep-out square
set size [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set x0 [expr {[$core xMax] - $size}]
set y0 [expr {[$core yMax] - $size}]
set x1 [$core xMax]
set y1 [$core yMax]
puts [format "keep-out %.2f %.2f to %.2f %.2f um, north-east corner of the core" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Shapes that only touch an edge of the square do not count.
proc inside {box} {
  global x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ---------------------------------------------------------------- instances
set instances {}
foreach inst [$block getInsts] {
  if {[inside [$inst getBBox]]} { lappend instances "[$inst getName] ([[$inst getMaster] getName])" }
}

# ---------------------------------------------------------------- signal wires
set signal_nets {}
set signal_shapes 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[inside [$shape cget -shape]]} {
        incr signal_shapes
        set hit 1
      }
    }
  }
  if {$hit} { lappend signal_nets [$net getName] }
}

# ---------------------------------------------------------------- special wires
set supply_nets {}
set special_nets {}
set special_shapes 0
foreach net [$block getNets] {
  set hit 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside $box]} {
        incr special_shapes
        set hit 1
      }
    }
  }
  if {!$hit} continue
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  } else {
    lappend special_nets [$net getName]
  }
}

# ---------------------------------------------------------------- verdict
puts "instances: [llength $instances] [lrange $instances 0 4]"
puts "signal nets with wires or vias: [llength $signal_nets] ($signal_shapes shapes) [lrange $signal_nets 0 4]"
puts "supply nets with special wires or vias: [llength $supply_nets] [lrange $supply_nets 0 4]"
puts "signal nets with special wires: [llength $special_nets] [lrange $special_nets 0 4]"
puts "special wire and via shapes: $special_shapes"

set summary [format "%d instances, %d signal nets, %d supply nets, %d special signal nets in the %s x %s um keep-out" \
               [llength $instances] [llength $signal_nets] [llength $supply_nets] [llength $special_nets] \
               $::env(KEEPOUT_UM) $::env(KEEPOUT_UM)]
if {[llength $instances] || [llength $signal_nets] || [llength $supply_nets] || [llength $special_nets]} {
  fail $summary
}
puts "KEEPOUT PASS: $summary"
