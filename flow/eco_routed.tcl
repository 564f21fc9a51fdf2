# ============================================================================
# eco_routed.tcl  Last fixes on the routed database
# ============================================================================

# Runs on the final database after the repair of the final stage. It reads
# fresh parasitics, splits clock nets over the fanout limit, gives far clock
# sinks a buffer of their own, repairs what is left of slew, capacitance,
# hold and setup, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(TBS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- extraction
set spef $::env(TBS_ECO_DIR)/6_0_eco_before.spef
set ::env(EXTRACT_ODB)  $::env(RESULTS_DIR)/6_final.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
  [file join $::env(TBS_FLOW_DIR) extract.tcl] >@ stdout 2>@ stderr
read_spef $spef

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO $label slew violations [sta::max_slew_violation_count]"
  puts "ECO $label capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report before

# ---------------------------------------------------------------- snapshot
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set insts_before [instance_state $block]
set pins_before  [net_pins $block]

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- clock nets
# Each clock net keeps Liberty's fanout limit of 8. The tree builder left
# some of its upper buffers with 16 loads, so the loads are split in halves
# by position and the far half gets a buffer of the driver's size.
# Antenna diodes count as load but not as fanout.
proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

# Names hold escaped brackets, so pins and nets are found by exact name.
proc timer_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]}]
}

proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  return $nets
}

set split 0
foreach net [clock_nets $block] {
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set sinks [sink_pins $net]
  if {[llength $sinks] <= 8} continue
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $sinks]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set master [[$driver getInst] getMaster]
  insert_buffer -buffer_cell [$master getName] -net [sta::find_net [$net getName]] \
    -load_pins [timer_pins $far] -location [centroid $far] \
    -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
  incr split
}
utl::info FLW 960 "ECO: $split clock nets split at the fanout limit"

# Register and macro clock pins whose slew at the slow corner exceeds
# TBS_ECO_CLOCK_SLEW get a buffer at their centroid. The tree builder clusters the few registers
# of a gated clock together even when they lie hundreds of microns apart.
set buffered 0
foreach net [clock_nets $block] {
  set slow {}
  foreach iterm [sink_pins $net] {
    if {![is_register $iterm]} continue
    set slew [get_property [timer_pins [list $iterm]] slew_max]
    if {$slew > $::env(TBS_ECO_CLOCK_SLEW)} { lappend slow $iterm }
  }
  if {[llength $slow] == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
    -load_pins [timer_pins $slow] -location [centroid $slow] \
    -buffer_name eco_clock_sink_$buffered -net_name eco_clock_sink_net_$buffered
  incr buffered
}
utl::info FLW 962 "ECO: $buffered clock nets with slow sinks buffered"

# ---------------------------------------------------------------- repair
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TBS_ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TBS_ECO_SETUP_MARGIN) -verbose

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- changed nets
set touched [dict create]
dict for {name state} [instance_state $block] {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}

# Off-grid macro and port pins carry diagonal patches that the router
# cannot read back (DRT-1010), so their nets are routed again too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 963 "ECO: [dict size $touched] nets touched, $rerouted wires removed"

global_route -end_incremental

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $::env(TBS_ECO_DIR)/eco_drc.rpt \
  -output_maze $::env(TBS_ECO_DIR)/eco_maze.log -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(TBS_ECO_DIR)/eco_drc.rpt \
    -output_maze $::env(TBS_ECO_DIR)/eco_maze.log -verbose 1
}
check_antennas

filler_placement $::env(TBS_FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(TBS_ECO_DIR)/6_1_fill.odb
