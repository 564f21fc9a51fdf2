# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- netlist helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# An input port may have gained a port buffer, and the chain then starts
# behind it.
proc inner_input_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]
        && [llength [$net getITerms]] == 1} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { return [$out getNet] }
      }
    }
  }
  return $net
}

# The clock port behind a register's clock pin, through buffers and clock
# gates. An inverter on the way is refused, as it would mix edges in a chain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[input_of $inst] getNet]
    } else {
      utl::error FLW 920 "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
}

# A net that feeds nothing goes, and with it each cell that drove only it.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_dead $input }
}

# ---------------------------------------------------------------- domains
set domains [dict create clk {} cmd_clk {}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$root', neither clk nor cmd_clk"
  }
  dict lappend domains $root $inst
  lappend flops $inst
}

# A register whose data comes from the other clock, a port or a tie is
# taken for a synchronizer's first stage, and no chain may end on it.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} { return 1 }
  set driver [driver_of $net]
  if {$driver eq ""} { return 1 }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} { return 1 }
  if {[string match sg13g2_sdfrbpq* $master]} {
    return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
  }
  return 0
}

# ---------------------------------------------------------------- order
# A serpentine over 50 um columns, north-going in even columns, keeps
# neighbours in a chain close together.
set column [expr {round(50.0 * $dbu)}]
proc serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    set along [expr {$band % 2 == 0 ? $y : -$y}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_evenly {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

set clk_order [serpentine [dict get $domains clk] $column]
set cmd_order [serpentine [dict get $domains cmd_clk] $column]
set chains [split_evenly $clk_order 7]
lappend chains $cmd_order

# Move the last register that is no first stage to the end of its chain.
set fixed {}
foreach chain $chains domain {clk clk clk clk clk clk clk cmd_clk} {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [first_stage [lindex $chain $end] $domain]} { incr end -1 }
  if {$end < 0} {
    utl::error FLW 922 "a $domain chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $end]
  lappend fixed [concat [lreplace $chain $end $end] [list $tail]]
}
set chains $fixed

# ---------------------------------------------------------------- stitch
set scan_enable [inner_input_net [$block findBTerm scan_en]]
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_enable
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  # The port buffers were added while scan_in drove nothing, so each chain
  # gets its own input buffer at the core edge beside its pin.
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [inner_input_net $port]
  if {$previous eq [$port getNet]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation [[$port getBBox] xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_net_[$inst getId]"]
    }
    set previous [$q getNet]
    puts $report "$index [$inst getName]"
  }

  # scan_out is tied low in the RTL: the port moves to a new net, driven by
  # a buffer beside its pin from the end of the chain, and the tie is
  # removed once it drives nothing.
  set port    [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [[$port getBBox] xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  if {$old_net ne "NULL"} { remove_dead $old_net }

  utl::info FLW 924 "chain $index: [llength $chain] registers, ends at [[lindex $chain end] getName]"
  incr index
}
close $report
