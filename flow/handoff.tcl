# ============================================================================
# handoff.tcl  Abstract, timing model and constraints of the tbs block
# ============================================================================

# ---------------------------------------------------------------- view
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_DIR)

# ---------------------------------------------------------------- corners
# The Liberty files of each corner, as flow/libs.mk names them.
proc corner_libraries {corner} {
  set key [dict get {slow SLOW typ TYP fast FAST} $corner]
  foreach name [list TBS_CELL_LIB_$key TBS_SRAM_LIBS_$key] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff.tcl: $name is not set" }
  }
  return [concat $::env(TBS_CELL_LIB_$key) $::env(TBS_SRAM_LIBS_$key)]
}

# ---------------------------------------------------------------- abstract
# Every occupied layer is obstructed whole, so the chip routes over the
# block on TopMetal2 only. The writer also covers the monitor keep-out,
# which the block leaves empty on every layer for the chip, so each
# full-outline obstruction is cut back to the outline less the keep-out.
# The keep-out is the obstruction that reaches the north-east die corner.
if {$view eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  set keepout ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  if {$keepout eq ""} {
    error "handoff.tcl: no keep-out obstruction at the north-east die corner"
  }
  lassign $keepout keepout_x keepout_y
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]

  write_abstract_lef -bloat_occupied_layers $out/tbs.lef.full

  set file  [open $out/tbs.lef.full r]
  set lines [split [read $file] \n]
  close $file
  set abstract {}
  set in_obs 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x y]
        && $x == $width && $y == $height} {
      lappend abstract "${indent}RECT  0 0 $width $keepout_y ;"
      lappend abstract "${indent}RECT  0 $keepout_y $keepout_x $height ;"
      incr cut
      continue
    }
    lappend abstract $line
  }
  if {!$cut} {
    error "handoff.tcl: the abstract has no full-outline obstruction to cut back"
  }
  set file [open $out/tbs.lef w]
  puts -nonewline $file [join $abstract \n]
  close $file
  file delete $out/tbs.lef.full
  puts "handoff: $cut obstructions cut back to the outline less the keep-out from ($keepout_x, $keepout_y)"
  exit
}

# ---------------------------------------------------------------- libraries and parasitics
# A timing model is written with its own corner alone, because with several
# corners loaded the model's arcs take the slowest corner's delays.
if {$view eq "lib"} {
  set corners [list $::env(HANDOFF_CORNER)]
  foreach file [corner_libraries $::env(HANDOFF_CORNER)] {
    read_liberty $file
  }
} else {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

read_db $::env(HANDOFF_ODB)

foreach corner $corners {
  if {$view eq "lib"} {
    read_spef $out/tbs_$corner.spef
  } else {
    read_spef -corner $corner $out/tbs_$corner.spef
  }
}

# ---------------------------------------------------------------- constraints
# The mode is fixed here, with scan_en and test_mode held by case analysis.
# The flow's setting that leaves them free is cleared.
if {$view eq "lib"} {
  set mode func
} else {
  set mode $::env(HANDOFF_MODE)
}
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) $mode

# write_timing_model adds the delay of an input's driving cell to every arc
# that starts there, the clock insertion included, and no command removes a
# driving cell once it is set. The model is therefore timed with the
# constraints' set_driving_cell ignored, and the chip's own drivers apply.
if {$view eq "lib"} {
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
if {$view eq "lib"} {
  set corner $::env(HANDOFF_CORNER)
  write_timing_model -library_name tbs_$corner -cell_name tbs $out/tbs_$corner.lib
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  exit
}

# The port budgets count from the register nearest the mean clock arrival at
# all three corners, and write_sdc names it as each delay's reference pin.
set sdc $out/tbs_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.body

set source [file tail $::env(HANDOFF_SDC)]
set file [open $sdc w]
puts $file "# tbs_$mode.sdc  Generated by flow/handoff.tcl with write_sdc"
puts $file "# From constraints/$source in mode $mode on the routed layout, clocks propagated."
close $file
exec cat $sdc.body >> $sdc
file delete $sdc.body
