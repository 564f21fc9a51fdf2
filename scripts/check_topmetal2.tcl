# ============================================================================
# check_topmetal2.tcl  Database shapes on TopMetal2
# ============================================================================

if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  puts "TOPMETAL2 database: missing input"
  exit 1
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
if {$layer eq "NULL"} {
  puts "TOPMETAL2 database: the technology has no layer TopMetal2"
  exit 1
}

proc on_layer {box} {
  global layer
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
  }
  return [expr {[$box getTechLayer] eq $layer}]
}

proc report_box {kind owner box} {
  global dbu found
  dict incr found $kind
  if {[dict get $found $kind] <= 3} {
    puts [format "  %s %s %.2f %.2f %.2f %.2f" $kind $owner [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set found [dict create signal 0 special 0 pins 0 obstructions 0 masters 0]

# ---------------------------------------------------------------- signal wires
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set hit [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
      } else {
        set hit [expr {[$box getTechLayer] eq $layer}]
      }
      if {$hit} { report_box signal [$net getName] $box }
    }
  }
}

# ---------------------------------------------------------------- special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[on_layer $box]} { report_box special [$net getName] $box }
    }
  }
}

# ---------------------------------------------------------------- pins and obstructions
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} { report_box pins [$bterm getName] $box }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} { report_box obstructions obstruction $box }
}

# ---------------------------------------------------------------- cell masters
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} { report_box masters $name $box }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} { report_box masters "$name/[$mterm getName]" $box }
      }
    }
  }
}

puts "TOPMETAL2 database: [join [lmap {kind count} $found {list $kind $count}] { }]"
