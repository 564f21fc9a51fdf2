# ============================================================================
# check_floorplan.tcl  Placed layout against the floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_ODB set to the
# database and CHECK_CONFIG to flow/config.mk. CHECK_UTILIZATION may give
# other bounds in percent, such as "30 45".

set failures 0
proc report {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ---------------------------------------------------------------- inputs
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set to an existing file"
    exit 1
  }
}

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------- flow settings
set expected {MAX_ROUTING_LAYER Metal5 MIN_ROUTING_LAYER Metal2 KEEPOUT_UM 200 MACRO_HALO_UM 20 SCAN_CHAINS 8}
dict for {key value} $expected {
  set actual [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  report [expr {$actual eq $value}] "setting $key" "$actual, target $value"
}

# ---------------------------------------------------------------- keep-out
set keepout [expr {round(200 * $dbu)}]
set ko_x0 [expr {[$core xMax] - $keepout}]
set ko_y0 [expr {[$core yMax] - $keepout}]
set ko_x1 [$core xMax]
set ko_y1 [$core yMax]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $ko_x0 $ko_y0 $ko_x1 $ko_y1]} { lappend intruders [$inst getName] }
}
report [expr {[llength $intruders] == 0}] "keep-out cells" \
  "[llength $intruders] instances overlap it [lrange $intruders 0 4]"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0
      && [$box xMax] >= $ko_x1 && [$box yMax] >= $ko_y1} { set hard 1 }
}
report $hard "keep-out blockage" "a hard placement blockage covers it"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0 && [$box xMax] >= $ko_x1 && [$box yMax] >= $ko_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
  if {[lsearch -exact $blocked [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
report [expr {[llength $open_layers] == 0}] "keep-out obstructions" \
  "routing layers up to TopMetal1 without an obstruction over it: [expr {[llength $open_layers] ? $open_layers : {none}}]"

set signal_nets {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $ko_x0 $ko_y0 $ko_x1 $ko_y1]} { lappend supply_nets [$net getName] ; break }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[overlaps [$shape cget -shape] $ko_x0 $ko_y0 $ko_x1 $ko_y1]} {
        lappend signal_nets [$net getName]
      }
    }
  }
}
report [expr {[llength $signal_nets] == 0}] "keep-out signal wires" \
  "[llength [lsort -unique $signal_nets]] nets cross it"
report [expr {[llength $supply_nets] == 0}] "keep-out supply wires" \
  "[llength [lsort -unique $supply_nets]] supply nets have shapes in it"

# ---------------------------------------------------------------- utilization
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - 200.0 * 200.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set bounds {47 57}
if {[info exists ::env(CHECK_UTILIZATION)]} { set bounds $::env(CHECK_UTILIZATION) }
lassign $bounds low high
report [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of the core without the keep-out (cells %.0f um2, macros %.0f um2), target %s to %s%%" \
     $utilization $cell_area $macro_area $low $high]
# The outline at RTL freeze (doc/plan.rst, section 8, table 22).
report [expr {abs([um [$core dx]] - 2540) <= 5 && abs([um [$core dy]] - 1587.5) <= 5}] "core size" \
  [format "%.2f x %.2f um, target about 2540 x 1587.5" [um [$core dx]] [um [$core dy]]]

# ---------------------------------------------------------------- macros
# The pin edge is read from the placed pin shapes, so the orientation is
# judged by where the pins are, not by its name.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report [expr {[llength $macros] == 8}] "macro count" "[llength $macros] macros, target 8"

proc pin_edge {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$middle - [$box yMin] < [$box yMax] - $middle} { incr low } else { incr high }
  }
  return [expr {$low > $high ? "south" : "north"}]
}

proc macro_index {inst} {
  regexp {(\d+)\\?\]} [$inst getName] -> index
  return $index
}

set channel [expr {round(120 * $dbu)}]
set halo    [expr {round(20 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set edge [pin_edge $inst]
  set expected_edge [expr {[macro_index $inst] % 2 == 0 ? "south" : "north"}]
  report [expr {$edge eq $expected_edge}] "orientation $name" \
    "[$inst getOrient], pins on the $edge edge, target $expected_edge"

  # The strip beyond the pin edge is a channel: no macro for 120 um, and
  # the macro across it faces it too.
  if {$edge eq "south"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
  }
  set blocking {}
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] {*}$strip]} { lappend blocking [$other getName] }
  }
  set facing 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$edge eq "south" && abs([$other_box yMax] - ([$box yMin] - $channel)) < $dbu
        && [pin_edge $other] eq "north"} { set facing 1 }
    if {$edge eq "north" && abs([$other_box yMin] - ([$box yMax] + $channel)) < $dbu
        && [pin_edge $other] eq "south"} { set facing 1 }
  }
  report [expr {[llength $blocking] == 0 && $facing}] "channel $name" \
    "120 um channel beyond the pins [expr {$facing ? {faced by a macro's pins} : {not faced by a macro's pins}}], blocked by [expr {[llength $blocking] ? $blocking : {nothing}}]"

  # Halos on the west, east and back edges.
  if {$edge eq "south"} {
    set back [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    set back [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]]
  }
  set strips [list \
    [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] $back]
  set crowding {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    foreach strip $strips {
      if {[overlaps [$cell getBBox] {*}$strip]} { lappend crowding [$cell getName] ; break }
    }
  }
  report [expr {[llength $crowding] == 0}] "halo $name" \
    "[llength $crowding] cells within 20 um of its non-channel edges [lrange $crowding 0 2]"
}

# ---------------------------------------------------------------- pins
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set lane_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match ev_* $name]} {
    set side_target west
  } elseif {[string match dl_* $name]} {
    set side_target east
  } else {
    set side_target south
  }
  set side [pin_side $bterm]
  if {$side ne $side_target} { lappend misplaced "$name:$side" }
  if {[$bterm getBBox] ne "NULL" && [overlaps [$bterm getBBox] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
    lappend misplaced "$name:keep-out"
  }
  if {[regexp {^ev_(?:valid|ready)\[(\d)\]$|^ev_data\[(\d+)\]$} $name -> lane bit]} {
    if {$lane eq ""} { set lane [expr {$bit / 32}] }
    dict lappend lane_top $lane [[$bterm getBBox] yMin]
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"
set ordered 1
for {set lane 0} {$lane < 5} {incr lane} {
  set lowest  [tcl::mathfunc::min {*}[dict get $lane_top $lane]]
  set highest [tcl::mathfunc::max {*}[dict get $lane_top [expr {$lane + 1}]]]
  if {$highest >= $lowest} { set ordered 0 }
}
report $ordered "event lane order" "lane 0 at the north, each lane wholly above the next"

# ---------------------------------------------------------------- routing layers
set top_metal2 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend top_metal2 [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend top_metal2 [$bterm getName] }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} { lappend top_metal2 obstruction }
}
report [expr {[llength $top_metal2] == 0}] "TopMetal2" \
  "[llength [lsort -unique $top_metal2]] nets, pins or obstructions have shapes on it"

set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins "$name:[[$box getTechLayer] getName]" }
  }
}
set pin_layers [lsort -unique $supply_pins]
report [expr {$pin_layers eq {VDD:TopMetal1 VSS:TopMetal1}}] "supply pins" "layers $pin_layers"

# ---------------------------------------------------------------- scan chains
# Each chain is followed from its scan_in port through buffers to the scan
# data pins and on to a scan_out port.
proc loads_through_buffers {net} {
  set loads {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend bterms [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $bterms]
}

set chains 0
set chained 0
set broken {}
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend broken "scan_in\[$index\]" ; continue }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$length <= 100000} {
    lassign [loads_through_buffers $net] loads outputs
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] == 0} {
      if {[lsearch -exact $outputs "scan_out\[$index\]"] >= 0} { set ended "scan_out\[$index\]" }
      break
    }
    if {[llength $next] > 1} break
    incr length
    set net [[[lindex $next 0] getInst] findITerm Q]
    set net [$net getNet]
  }
  if {$ended ne "" && $length > 0} {
    incr chains
    incr chained $length
  } else {
    lappend broken "chain $index after $length registers"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
report [expr {$chains == 8 && [llength $broken] == 0}] "scan chains" \
  "$chains chains from scan_in to scan_out, broken: [expr {[llength $broken] ? $broken : {none}}]"
report [expr {$chained == $scan_flops && $scan_flops > 0}] "scan coverage" \
  "$chained of $scan_flops scan flops are on a chain"

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
