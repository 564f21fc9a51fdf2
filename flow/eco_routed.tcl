# ============================================================================
# eco_routed.tcl  Last fixes on the routed database
# ============================================================================

# Runs on the final database after the repair of the final stage. It reads
# fresh parasitics, splits clock nets over the fanout limit, repairs what is
# left of slew, capacitance, hold and setup, and routes the changed nets
# again. New nets have no parasitics until they are routed, so this stage
# adds nothing long: a buffer for far clock sinks, tried on route 4, put
# later clocks on lane FIFO and macro pins than the repair could see and
# broke setup by 0.367 ns and hold by 0.335 ns.
#
# The stage judges its result as sign-off reads it: each mode and corner of
# sign-off in a session of its own on the extracted database. A second pass
# repairs and routes again where that reading falls short of the targets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- extraction
set spef $::env(TBS_ECO_DIR)/6_0_eco_before.spef
set ::env(EXTRACT_ODB)  $::env(RESULTS_DIR)/6_final.odb
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
  [file join $::env(TBS_FLOW_DIR) extract.tcl] >@ stdout 2>@ stderr
# Sign-off's capacitance at each corner (flow/extract.tcl).
set stem [file rootname $spef]
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

# The port budgets count from the clock arrivals on these parasitics.
set ::clock_tree_built 1
source $::env(TBS_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO $label slew violations [sta::max_slew_violation_count]"
  puts "ECO $label capacitance violations [sta::max_capacitance_violation_count]"
}

# Worst setup at the slow corner, hold at the fast corner and clock-gate
# enable setup at the slow corner, under the session's constraints.
proc eco_figures {label} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend gates [sta::find_pin "[$inst getName]/GATE"]
    }
  }
  set ends [find_timing_paths -to $gates -path_delay max -scenes slow -group_path_count 1]
  set gate [sta::time_sta_ui [[lindex $ends 0] slack]]
  puts [format "ECO_FIGURES %-16s setup %7.3f  hold %7.3f  gate %7.3f" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] $gate]
}
eco_report before
eco_figures before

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

# Clock routing rules come off for the incremental routes (GRT-0183) and
# go back on the nets whose pins are unchanged.
source [file join $::env(TBS_FLOW_DIR) clock_rules.tcl]
source [file join $::env(TBS_FLOW_DIR) clock_layers.tcl]

proc eco_open_edits {block} {
  set snapshot [dict create insts [instance_state $block] pins [net_pins $block]]
  dict set snapshot rules [::tbs_rules::strip $block]
  remove_fillers
  global_route -start_incremental
  return $snapshot
}
set snapshot [eco_open_edits $block]

# ---------------------------------------------------------------- clock nets
# Each clock net keeps Liberty's fanout limit of 8 (flow/clock_split.tcl,
# which the tree stage runs too). Spans are not split here: the new nets
# would have no parasitics until routed.
source [file join $::env(TBS_FLOW_DIR) clock_split.tcl]
set split [::tbs_clock::split_fanout $block eco_clock_split]
utl::info FLW 960 "ECO: $split buffers split clock nets at the fanout limit"

# ---------------------------------------------------------------- clock balance
# The routed tree spread more than its global routes gave, so early
# subtrees get their delay here, on the extraction (flow/eco_balance.tcl),
# and the port budgets are read again on the new arrivals.
source [file join $::env(TBS_FLOW_DIR) clock_balance.tcl]
source [file join $::env(TBS_FLOW_DIR) eco_balance.tcl]
foreach clock_name {clk cmd_clk} {
  ::tbs_eco_balance::run $block $clock_name $::env(TBS_ECO_BALANCE_STEP_NS) eco_clock_balance
}
source $::env(TBS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- port registers
source [file join $::env(TBS_FLOW_DIR) port_skew.tcl]
::tbs_port::balance clk $::env(TBS_PORT_SKEW_NS) sg13g2_buf_4 eco_port_skew

# ---------------------------------------------------------------- hold recovery
source [file join $::env(TBS_FLOW_DIR) hold_recover.tcl]
set recover_margin [expr {$::env(TBS_ECO_HOLD_MARGIN) + $::env(TBS_HOLD_RECOVER_GUARD_NS)}]
::tbs_hold::recover $block $recover_margin
::tbs_hold::trim $block $recover_margin {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ---------------------------------------------------------------- repair
# With the weak buffers barred, repair_design took a delay cell as the
# smallest buffer and put 1.27 ns on a branch-gate enable of route 4. Delay
# cells are therefore barred until the hold repair.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]

# Drivers of long routed nets are sized up first, on the routed wires.
source [file join $::env(TBS_FLOW_DIR) upsize.tcl]
::tbs_upsize::run [expr {1.0 - $::env(CAP_MARGIN) / 100.0}] eco2_upsize

# repair_design leaves a macro's output alone, and route 8 left one at
# 65.8 fF against the SRAM's 64 fF. Such a net gets a buffer at the pin.
# Every output of both SRAMs has a max_capacitance of 0.064 pF in Liberty,
# which the timer does not give as a pin property.
set macro_buffers 0
set macro_cap_limit 0.064e-12
set cap_fraction [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set limit $macro_cap_limit
    set load 0
    foreach scene [sta::scenes] {
      set load [expr {max($load, [[sta::find_net [$net getName]] capacitance $scene max])}]
    }
    if {$load <= $cap_fraction * $limit} continue
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"] }
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
      -buffer_name eco_macro_buffer_$macro_buffers -net_name eco_macro_buffer_${macro_buffers}_net
    utl::info FLW 966 [format "ECO: %s/%s drives %.1f fF of %.1f fF, buffered" [$inst getName] \
      [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    incr macro_buffers
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Clock-gate enables are repaired to a margin of their own, given as extra
# uncertainty at the gates' clock pins for the setup repair alone. The timer
# carries a pin's uncertainty on to every register below the gate, without
# the SDC's hold uncertainty, so it comes off before the hold repair, which
# would otherwise repair those registers 0.05 ns short.
set gate_clocks {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gate_clocks [sta::find_pin "[$inst getName]/CLK"]
  }
}
set_clock_uncertainty -setup [expr {$::clk_setup + $::env(TBS_ECO_GATE_MARGIN)}] $gate_clocks
utl::info FLW 967 "ECO: [llength $gate_clocks] clock-gate enables repaired to $::env(TBS_ECO_GATE_MARGIN) ns beyond the setup margin"
repair_timing -setup -setup_margin $::env(TBS_ECO_SETUP_MARGIN) -verbose
unset_clock_uncertainty -setup $gate_clocks

# The hold repair keeps the setup margin, which the gate margin no longer
# stands in for below the gates.
unset_dont_use [get_lib_cells sg13g2_dlygate*]
repair_timing -hold -setup_margin $::env(TBS_ECO_SETUP_MARGIN) -hold_margin $::env(TBS_ECO_HOLD_MARGIN) -verbose
eco_figures repair

# ---------------------------------------------------------------- route
# Placement is made legal, the changed nets are routed again, and the
# database is written and extracted afresh.
proc eco_close_edits {block snapshot} {
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  set insts_before [dict get $snapshot insts]
  set pins_before  [dict get $snapshot pins]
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
  ::tbs_rules::restore $block [dict get $snapshot rules]

  detailed_route -output_drc $::env(TBS_ECO_DIR)/eco_drc.rpt \
    -output_maze $::env(TBS_ECO_DIR)/eco_maze.log -verbose 1
  # Each detailed route after diodes can break another net's ratio, so the
  # repair repeats while the routed database has violations, at most three
  # times. On route 5 one pass left _10226_ at 237 against 200. The repair's
  # own result is no guide: on route 14 it asked for a new route after
  # finding no violation, at about 7 minutes a round.
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas
    detailed_route -output_drc $::env(TBS_ECO_DIR)/eco_drc.rpt \
      -output_maze $::env(TBS_ECO_DIR)/eco_maze.log -verbose 1
  }
  check_antennas

  filler_placement $::env(TBS_FILL_CELLS)
  check_placement
  global_connect
  eco_figures routed

  orfs_write_db $::env(TBS_ECO_DIR)/6_1_fill.odb

  # The result, extracted afresh, against the same limits.
  set after $::env(TBS_ECO_DIR)/6_1_eco_after.spef
  set ::env(EXTRACT_ODB)  $::env(TBS_ECO_DIR)/6_1_fill.odb
  set ::env(EXTRACT_SPEF) $after
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    [file join $::env(TBS_FLOW_DIR) extract.tcl] >@ stdout 2>@ stderr
  set stem [file rootname $after]
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
  eco_report after
  eco_figures after
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_close_edits $block $snapshot

# ---------------------------------------------------------------- sign-off reading
# Each of sign-off's modes and corners in a session of its own
# (flow/eco_reading.tcl) on the written database. Hold counts at the fast
# corner in both modes, setup and the gate enables in func at the slow one.
proc eco_signoff_reading {pass} {
  set stem $::env(TBS_ECO_DIR)/6_1_eco_after
  set readings [dict create]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(TBS_READ_MODE)   $mode
      set ::env(TBS_READ_CORNER) $corner
      set ::env(TBS_READ_ODB)    $::env(TBS_ECO_DIR)/6_1_fill.odb
      set ::env(TBS_READ_SPEF)   ${stem}_${corner}.spef
      set ::env(TBS_READ_REPORT) $::env(TBS_ECO_DIR)/reading_${pass}_${mode}_${corner}.rpt
      set output [exec $::env(OPENROAD_EXE) -no_init -exit -threads 1 \
        [file join $::env(TBS_FLOW_DIR) eco_reading.tcl] 2>@ stderr]
      puts $output
      if {![regexp -line {^ECO_READING\s+\S+\s+\S+\s+setup\s+(\S+)\s+hold\s+(\S+)\s+gate\s+(\S+)$} $output \
            -> setup hold gate]} {
        error "eco_routed: no reading of $mode at the $corner corner"
      }
      dict set readings $mode $corner [dict create setup $setup hold $hold gate $gate]
    }
  }
  set result [dict create \
    setup [dict get $readings func slow setup] \
    hold  [expr {min([dict get $readings func fast hold], [dict get $readings shift fast hold])}] \
    gate  [dict get $readings func slow gate]]
  puts [format "ECO_SIGNOFF pass %d  setup %7.3f  hold %7.3f  gate %7.3f" $pass \
    [dict get $result setup] [dict get $result hold] [dict get $result gate]]
  return $result
}
set reading [eco_signoff_reading 1]

# ---------------------------------------------------------------- second pass
# What the route took off is repaired on the extracted database and routed
# again, once, where the reading falls short of the targets: hold at
# TBS_ECO_HOLD_TARGET, setup at the setup margin and the gate enables at the
# setup and gate margins together.
set gate_target [expr {$::env(TBS_ECO_SETUP_MARGIN) + $::env(TBS_ECO_GATE_MARGIN)}]
set setup_short [expr {[dict get $reading setup] < $::env(TBS_ECO_SETUP_MARGIN) \
                       || [dict get $reading gate] < $gate_target}]
set hold_short  [expr {[dict get $reading hold] < $::env(TBS_ECO_HOLD_TARGET)}]
if {$setup_short || $hold_short} {
  set snapshot [eco_open_edits $block]
  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
  # Buffering and cloning rebuild a net from its global route, which the
  # first pass's incremental route can leave short of a pin (RSZ-0074 on
  # u_config.error_enable, route 14), so the second setup repair sizes and
  # swaps pins only. A repair that still stops is reported, and the reading
  # below judges what it left.
  if {$setup_short} {
    set_clock_uncertainty -setup [expr {$::clk_setup + $::env(TBS_ECO_GATE_MARGIN)}] $gate_clocks
    if {[catch {repair_timing -setup -setup_margin $::env(TBS_ECO_SETUP_MARGIN) \
                  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
      utl::warn FLW 978 "ECO: second setup repair stopped: $message"
    }
    unset_clock_uncertainty -setup $gate_clocks
  }
  unset_dont_use [get_lib_cells sg13g2_dlygate*]
  if {[catch {repair_timing -hold -setup_margin $::env(TBS_ECO_SETUP_MARGIN) \
                -hold_margin $::env(TBS_ECO_RETRY_HOLD_MARGIN) -verbose} message]} {
    utl::warn FLW 978 "ECO: second hold repair stopped: $message"
  }
  eco_figures "repair, pass 2"
  eco_close_edits $block $snapshot
  set reading [eco_signoff_reading 2]
}

if {[dict get $reading setup] < $::env(TBS_ECO_SETUP_MARGIN) || [dict get $reading gate] < $gate_target \
    || [dict get $reading hold] < $::env(TBS_ECO_HOLD_TARGET)} {
  utl::warn FLW 969 [format "ECO: sign-off's modes read setup %.3f, hold %.3f, gate enables %.3f ns, short of the targets" \
    [dict get $reading setup] [dict get $reading hold] [dict get $reading gate]]
}
