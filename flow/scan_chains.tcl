# ============================================================================
# scan_chains.tcl  Scan chain order, stitching and chain report
# ============================================================================

namespace eval ::tbs_scan {
  variable column_um 50.0
  variable chain_count 8
  variable corner fast
}

# ---------------------------------------------------------------- netlist helpers
proc ::tbs_scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::tbs_scan::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc ::tbs_scan::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::tbs_scan::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc ::tbs_scan::is_scan_flop {inst} {
  return [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]
}

# An input port may have gained a port buffer, and the chain then starts
# behind it.
proc ::tbs_scan::inner_input_net {bterm} {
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
proc ::tbs_scan::clock_root {iterm} {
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
proc ::tbs_scan::remove_dead {net} {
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
# {clk registers cmd_clk registers}, in database order
proc ::tbs_scan::domains {block} {
  set domains [dict create clk {} cmd_clk {}]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      utl::error FLW 921 "[$inst getName] is clocked from '$root', neither clk nor cmd_clk"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# A register whose data comes from the other clock, a port or a tie is
# taken for a synchronizer's first stage, and no chain may end on it.
proc ::tbs_scan::first_stage {inst domain} {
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
proc ::tbs_scan::column_width {block} {
  variable column_um
  return [expr {round($column_um * [$block getDbUnitsPerMicron])}]
}

proc ::tbs_scan::serpentine {insts column} {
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

proc ::tbs_scan::split_evenly {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Seven clk chains of equal length and the cmd_clk chain, each ending on a
# register that is no first stage.
proc ::tbs_scan::chains {clk_order cmd_order} {
  variable chain_count
  set chains [split_evenly $clk_order [expr {$chain_count - 1}]]
  lappend chains $cmd_order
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
  return $fixed
}

# ---------------------------------------------------------------- order on the tree
# A hop's skew is the capture clock's late arrival less the launch clock's
# early one at the fast corner, less the pessimism of their common path, as
# the hold check sees it. The 5% derates put two registers that share only
# the root about 0.15 ns apart even when their mean arrivals are equal.

proc ::tbs_scan::clock_times {pin} {
  variable corner
  set vertices [$pin vertices]
  set vertex [lindex $vertices end]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> name] || $name ne $corner} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
      if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
    }
    $paths finish
  }
  return [list $early $late]
}

# Clock tree cells from the port down to the register
proc ::tbs_scan::clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[input_of $inst] getNet]
    }
  }
  return $path
}

# Pin positions of a register's output net without its scan loads. A scan
# hop adds about the distance from the next register to the nearest of
# them, as a branch of the net's tree.
proc ::tbs_scan::functional_pins {inst dbu} {
  variable x
  variable y
  set points [list $x($inst) $y($inst)]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return $points }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [is_buffer $load]} continue
    set box [$load getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  return $points
}

proc ::tbs_scan::wire {from to} {
  variable x
  variable y
  variable pins
  set px $x($to)
  set py $y($to)
  set nearest ""
  foreach {qx qy} $pins($from) {
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    if {$nearest eq "" || $length < $nearest} { set nearest $length }
  }
  return $nearest
}

proc ::tbs_scan::clock_data {block registers} {
  variable x
  variable y
  variable pins
  variable early
  variable late
  variable tree
  variable leaf
  variable node_early
  variable node_late
  sta::worst_slack_cmd max
  set dbu [$block getDbUnitsPerMicron]
  set missing 0
  foreach inst $registers {
    set box [$inst getBBox]
    set x($inst) [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y($inst) [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  }
  foreach inst $registers {
    set pins($inst) [functional_pins $inst $dbu]
    set clock_pin [$inst findITerm CLK]
    set tree($inst) [clock_path $clock_pin]
    set leaf($inst) [lindex $tree($inst) end]
    lassign [clock_times [sta::find_pin "[$inst getName]/CLK"]] early($inst) late($inst)
    if {$early($inst) eq "" || $late($inst) eq ""} { incr missing }
    foreach node $tree($inst) {
      if {[info exists node_early($node)]} continue
      set output [output_of $node]
      lassign [clock_times [sta::find_pin "[$node getName]/[[$output getMTerm] getName]"]] node_early($node) node_late($node)
    }
  }
  if {$missing} { utl::error FLW 931 "scan restitch: $missing registers have no clock arrival" }
}

proc ::tbs_scan::skew {from to} {
  variable early
  variable late
  variable tree
  variable node_early
  variable node_late
  set common ""
  foreach a $tree($from) b $tree($to) {
    if {$a ne $b || $a eq ""} break
    set common $a
  }
  set common_pessimism 0.0
  if {$common ne "" && $node_late($common) ne "" && $node_early($common) ne ""} {
    set common_pessimism [expr {$node_late($common) - $node_early($common)}]
  }
  return [expr {$late($to) - $early($from) - $common_pessimism}]
}

# Within each column the registers are taken by leaf clock driver, a group
# split where its registers lie over TBS_SCAN_GAP_UM apart. The next group
# is chosen from the nearest TBS_SCAN_WINDOW still open, by scan wire plus a
# penalty for a hop whose skew exceeds TBS_SCAN_LATE_NS. Each step weighs
# every order of the window and keeps only its first group, so one late
# group does not pull the chain out of the column. The column's order is
# then improved locally on the same cost.
proc ::tbs_scan::permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] { lappend result [linsert $tail 0 $item] }
  }
  return $result
}

proc ::tbs_scan::hop_cost {from to} {
  variable late_ns
  variable late_cost_um
  set cost [wire $from $to]
  set over [expr {[skew $from $to] - $late_ns}]
  if {$over > 0} { set cost [expr {$cost + $late_cost_um * (1.0 + $over / $late_ns)}] }
  return $cost
}

# Registers of a group from its first along the column, each to the
# nearest one left
proc ::tbs_scan::nearest_path {insts} {
  variable x
  variable y
  set path [list [lindex $insts 0]]
  set left [lrange $insts 1 end]
  while {[llength $left]} {
    set from [lindex $path end]
    set best 0
    set best_length ""
    set index 0
    foreach inst $left {
      set length [expr {abs($x($from) - $x($inst)) + abs($y($from) - $y($inst))}]
      if {$best_length eq "" || $length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $path
}

# Local improvement of one column's order: segments of up to three
# registers move within reach positions, and runs of up to reach registers
# are reversed, while the cost falls. The column's first hop counts from
# the previous column's last register, and its last register stays free.
proc ::tbs_scan::improve {order previous reach} {
  variable cached
  set count [llength $order]
  if {$count < 3} { return $order }
  array unset cached
  set passes 0
  set moved 1
  while {$moved && $passes < 10} {
    set moved 0
    incr passes
    # reversals
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $previous : [lindex $order [expr {$i - 1}]]}]
      set last [expr {min($count - 1, $i + $reach)}]
      set inner 0.0
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set a [lindex $order [expr {$j - 1}]]
        set b [lindex $order $j]
        set inner [expr {$inner + [cost $b $a] - [cost $a $b]}]
        set first [lindex $order $i]
        set after [expr {$j == $count - 1 ? "" : [lindex $order [expr {$j + 1}]]}]
        set delta [expr {$inner + [cost $before $b] - [cost $before $first] + [cost $first $after] - [cost $b $after]}]
        if {$delta < -0.01} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set moved 1
          break
        }
      }
    }
    # segment moves
    for {set i 0} {$i < $count} {incr i} {
      for {set length 1} {$length <= 3 && $i + $length <= $count} {incr length} {
        set end [expr {$i + $length - 1}]
        set head [lindex $order $i]
        set tail [lindex $order $end]
        set before [expr {$i == 0 ? $previous : [lindex $order [expr {$i - 1}]]}]
        set after [expr {$end == $count - 1 ? "" : [lindex $order [expr {$end + 1}]]}]
        set removed [expr {[cost $before $head] + [cost $tail $after] - [cost $before $after]}]
        set best ""
        set best_delta -0.01
        for {set p [expr {max(0, $i - $reach)}]} {$p <= min($count, $end + 1 + $reach)} {incr p} {
          if {$p >= $i && $p <= $end + 1} continue
          set left [expr {$p == 0 ? $previous : [lindex $order [expr {$p - 1}]]}]
          set right [expr {$p == $count ? "" : [lindex $order $p]}]
          set delta [expr {[cost $left $head] + [cost $tail $right] - [cost $left $right] - $removed}]
          if {$delta < $best_delta} {
            set best $p
            set best_delta $delta
          }
        }
        if {$best ne ""} {
          set segment [lrange $order $i $end]
          if {$best > $end} {
            set order [linsert [lreplace $order $i $end] [expr {$best - $length}] {*}$segment]
          } else {
            set order [linsert [lreplace $order $i $end] $best {*}$segment]
          }
          set moved 1
        }
      }
    }
  }
  return $order
}

# Hop cost with a free end on either side
proc ::tbs_scan::cost {from to} {
  variable cached
  if {$from eq "" || $to eq ""} { return 0.0 }
  if {![info exists cached($from,$to)]} { set cached($from,$to) [hop_cost $from $to] }
  return $cached($from,$to)
}

proc ::tbs_scan::clock_order {insts column window gap} {
  variable leaf
  variable reach
  set bands [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] px py
    set band [expr {$px / $column}]
    set along [expr {$band % 2 == 0 ? $py : -$py}]
    dict lappend bands $band [list $along $inst]
  }
  set orders [dict create]
  set ordered {}
  set previous ""
  foreach band [lsort -integer [dict keys $bands]] {
    set column_start [llength $ordered]
    set column_previous $previous
    # leaf groups of the column, in serpentine order
    set members [dict create]
    foreach item [lsort -integer -index 0 [dict get $bands $band]] {
      dict lappend members $leaf([lindex $item 1]) $item
    }
    # A group splits where its registers lie more than the gap apart along
    # the column, so that other groups can be taken in between.
    set pieces {}
    dict for {driver items} $members {
      set piece [list [lindex $items 0]]
      foreach item [lrange $items 1 end] {
        if {[lindex $item 0] - [lindex $piece end 0] > $gap} {
          lappend pieces $piece
          set piece {}
        }
        lappend piece $item
      }
      lappend pieces $piece
    }
    set keyed {}
    foreach items $pieces {
      set sum 0
      foreach item $items { incr sum [lindex $item 0] }
      lappend keyed [list [expr {double($sum) / [llength $items]}] [nearest_path [lmap item $items { lindex $item 1 }]]]
    }
    set pending [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

    while {[llength $pending]} {
      set size [expr {min($window, [llength $pending])}]
      if {![dict exists $orders $size]} {
        set indices {}
        for {set i 0} {$i < $size} {incr i} { lappend indices $i }
        dict set orders $size [permutations $indices]
      }
      for {set i 0} {$i < $size} {incr i} {
        set group_i [lindex $pending $i]
        set start($i) [expr {$previous eq "" ? 0.0 : [hop_cost $previous [lindex $group_i 0]]}]
        for {set j 0} {$j < $size} {incr j} {
          if {$i == $j} continue
          set step($i,$j) [hop_cost [lindex $group_i end] [lindex $pending $j 0]]
        }
      }
      set best ""
      set best_cost 0
      foreach order [dict get $orders $size] {
        set total $start([lindex $order 0])
        set from [lindex $order 0]
        foreach to [lrange $order 1 end] {
          set total [expr {$total + $step($from,$to)}]
          set from $to
        }
        if {$best eq "" || $total < $best_cost} {
          set best [lindex $order 0]
          set best_next [lindex $order 1]
          set best_cost $total
        }
      }
      set group [lindex $pending $best]
      # The group runs backwards where that joins its neighbours shorter.
      if {[llength $group] > 1} {
        set reversed [lreverse $group]
        set forward_cost [expr {$previous eq "" ? 0.0 : [hop_cost $previous [lindex $group 0]]}]
        set backward_cost [expr {$previous eq "" ? 0.0 : [hop_cost $previous [lindex $reversed 0]]}]
        if {$best_next ne ""} {
          set next_entry [lindex $pending $best_next 0]
          set forward_cost [expr {$forward_cost + [hop_cost [lindex $group end] $next_entry]}]
          set backward_cost [expr {$backward_cost + [hop_cost [lindex $reversed end] $next_entry]}]
        }
        if {$backward_cost < $forward_cost} { set group $reversed }
      }
      lappend ordered {*}$group
      set previous [lindex $group end]
      set pending [lreplace $pending $best $best]
    }
    if {$reach > 0} {
      set improved [improve [lrange $ordered $column_start end] $column_previous $reach]
      set ordered [lreplace $ordered $column_start end {*}$improved]
      set previous [lindex $ordered end]
    }
  }
  return $ordered
}

# ---------------------------------------------------------------- chain report
proc ::tbs_scan::write_report {chains path} {
  set report [open $path w]
  set index 0
  foreach chain $chains {
    foreach inst $chain { puts $report "$index [$inst getName]" }
    incr index
  }
  close $report
}

# ---------------------------------------------------------------- stitch after placement
proc ::tbs_scan::stitch {block report_path} {
  set domains [domains $block]
  set column [column_width $block]
  set chains [chains [serpentine [dict get $domains clk] $column] [serpentine [dict get $domains cmd_clk] $column]]

  set scan_enable [inner_input_net [$block findBTerm scan_en]]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { [$inst findITerm SCE] connect $scan_enable }
  }

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
  set core [$block getCoreArea]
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
  write_report $chains $report_path
}

# ---------------------------------------------------------------- chains in the database
# Scan data pins reached from a net through buffers
proc ::tbs_scan::scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      } elseif {[is_buffer $inst]} {
        set out [output_of $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return $loads
}

# {head_net registers tail_pin}: the net at the first register's scan data
# pin, the registers in shift order, and the input that the last register
# drives towards scan_out.
proc ::tbs_scan::trace {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SCD"} {
        set found 1
      }
    }
    if {$found} break
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend next [[output_of [$iterm getInst]] getNet] }
    }
    if {[llength $next] != 1} { utl::error FLW 925 "scan chain $index: no single path from scan_in" }
    set net [lindex $next 0]
  }
  set head $net

  set registers {}
  set loads [scan_loads $head]
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    lappend registers $inst
    if {[llength $registers] > 100000} break
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] > 1} { utl::error FLW 926 "scan chain $index forks after [llength $registers] registers" }

  set tail [[$block findInst "scan_out_driver_$index"] findITerm A]
  while {1} {
    set driver [driver_of [$tail getNet]]
    if {$driver eq ""} { utl::error FLW 927 "scan chain $index: scan_out driver is not driven" }
    set inst [$driver getInst]
    if {$inst eq [lindex $registers end]} break
    if {![is_buffer $inst]} { utl::error FLW 927 "scan chain $index: scan_out is driven through [$inst getName]" }
    set tail [input_of $inst]
  }
  return [list $head $registers $tail]
}

# ---------------------------------------------------------------- restitch on the tree
# Hops whose skew exceeds the limit, the worst skew, and the wire that the
# hops add
proc ::tbs_scan::hop_summary {chains} {
  variable late_ns
  set count 0
  set worst 0.0
  set length 0.0
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      set length [expr {$length + [wire $from $to]}]
      set late [skew $from $to]
      if {$late > $late_ns} { incr count }
      if {$late > $worst} { set worst $late }
    }
  }
  return [list $count $worst $length]
}

proc ::tbs_scan::restitch {block report_path} {
  variable late_ns      $::env(TBS_SCAN_LATE_NS)
  variable late_cost_um $::env(TBS_SCAN_LATE_COST_UM)
  variable reach        $::env(TBS_SCAN_REACH)
  variable chain_count

  set old_chains {}
  set heads {}
  set tails {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace $block $index] head registers tail
    lappend heads $head
    lappend tails $tail
    lappend old_chains $registers
  }

  set domains [domains $block]
  clock_data $block [concat [dict get $domains clk] [dict get $domains cmd_clk]]

  set column [column_width $block]
  set window $::env(TBS_SCAN_WINDOW)
  set gap [expr {round($::env(TBS_SCAN_GAP_UM) * [$block getDbUnitsPerMicron])}]
  set chains [chains [clock_order [dict get $domains clk] $column $window $gap] \
                     [clock_order [dict get $domains cmd_clk] $column $window $gap]]
  set index 0
  foreach old $old_chains new $chains {
    if {[llength $old] != [llength $new]} {
      utl::error FLW 928 "scan chain $index: [llength $new] registers against [llength $old] stitched"
    }
    incr index
  }

  # Each scan data pin moves to its new predecessor, and the buffers that
  # served only the old order go.
  set old_nets [dict create]
  foreach chain $chains {
    foreach inst $chain {
      set pin [$inst findITerm SCD]
      dict set old_nets [[$pin getNet] getName] 1
      $pin disconnect
    }
  }
  foreach chain $chains head $heads tail $tails {
    set previous $head
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    $tail disconnect
    $tail connect $previous
  }
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_dead $net }
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace $block $index] head registers tail
    if {$registers ne [lindex $chains $index]} {
      utl::error FLW 929 "scan chain $index differs from its order after the restitch"
    }
  }
  write_report $chains $report_path

  lassign [hop_summary $old_chains] old_count old_worst old_length
  lassign [hop_summary $chains] new_count new_worst new_length
  utl::info FLW 930 [format "scan restitch: hops with skew over %.3f ns %d -> %d, worst %.3f -> %.3f ns, scan wire added %.0f -> %.0f um" \
    $late_ns $old_count $new_count $old_worst $new_worst $old_length $new_length]
  return [list $old_count $new_count]
}
