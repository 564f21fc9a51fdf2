# ============================================================================
# floorplan.tcl  Monitor keep-out and pin placement by edge
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------- keep-out
# The chip's process and temperature monitor sits in the north-east corner
# of the core. Cells, signal wires and supply wires all stay out of it.
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set keepout_x0 [expr {[$core xMax] - $keepout}]
set keepout_y0 [expr {[$core yMax] - $keepout}]

odb::dbBlockage_create $block $keepout_x0 $keepout_y0 [$core xMax] [$core yMax]

# Routing obstructions reach the die corner, so no pin or wire passes
# between the keep-out and the die edge either. TopMetal2 is left to the
# chip, so the block reserves nothing on it.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 [$die xMax] [$die yMax]
  }
}

# Rows end at the keep-out, so the Metal1 followpins stop there as well.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
  set site   [$row getSite]
  set origin [$row getOrigin]
  set sites  [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# ---------------------------------------------------------------- pins
# Events enter on the west edge in lane order, lane 0 at the north. The
# downlink leaves on the east edge below the keep-out. Command, clocks,
# resets and test pins are on the south edge, the core clock at the mouth
# of the centre column where its trunk starts.
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set west_top    [expr {[$core yMax] / double($dbu) - 10.0}]
set west_bottom [expr {[$core yMin] / double($dbu) + 10.0}]
set lane_span   [expr {($west_top - $west_bottom) / 6.0}]
for {set lane 0} {$lane < 6} {incr lane} {
  set top    [expr {$west_top - $lane * $lane_span}]
  set bottom [expr {$top - $lane_span + 5.0}]
  set lane_pins [concat [bits ev_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
                   [list "ev_ready\[$lane\]" "ev_valid\[$lane\]"]]
  set_io_pin_constraint -region left:$bottom-$top -pin_names $lane_pins -group -order
}

set east_top [expr {$keepout_y0 / double($dbu) - 20.0}]
set_io_pin_constraint -region right:20-$east_top \
  -pin_names [concat [bits dl_data 0 63] dl_valid dl_ready] -group -order

set core_x0 [expr {[$core xMin] / double($dbu)}]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 1190}]-[expr {$core_x0 + 1210}] \
  -pin_names {clk rst_n}
set_io_pin_constraint -region bottom:[expr {$core_x0 + 1020}]-[expr {$core_x0 + 1180}] \
  -pin_names [concat scan_en test_mode [bits scan_in 0 7]]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 1220}]-[expr {$core_x0 + 1380}] \
  -pin_names [bits scan_out 0 7]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 1480}]-[expr {$core_x0 + 1980}] \
  -pin_names [concat cmd_clk cmd_rst_n cmd_valid cmd_ready [bits cmd_data 0 31]] -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -exclude top:* -exclude right:[expr {$keepout_y0 / double($dbu) - 10.0}]-[expr {[$die yMax] / double($dbu)}]
