# ============================================================================
# clock_split.tcl  Clock nets held to the fanout limit and to a short span
# ============================================================================

# Sourced after the tree is built, before timing repair. Two faults of the
# tree builder are mended here, on nets of type CLOCK:
# - some upper buffers drive 16 loads, where Liberty allows 8: their loads
#   are split by position into groups of at most 8, each behind a buffer of
#   the driver's size;
# - a leaf net (one that clocks only registers and macros) may join
#   registers far apart. On route 4 one event-buffer
#   leaf reached registers 420 um apart and gave 325 ps of clock-pin slew
#   at the typical corner (limit 150). A net whose sinks span more than
#   TBS_CLOCK_SPAN_UM is cut at the widest gap along its longer side; the
#   group nearer the driver stays on it, the other gets a buffer of the
#   driver's size at its centroid. This repeats until every net is short.
# Antenna diodes count as load but not as fanout, and are left on the net.

namespace eval ::tbs_clock {}

proc ::tbs_clock::sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc ::tbs_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::tbs_clock::where {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::tbs_clock::centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [where $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]]
}

# Names hold escaped brackets, so pins and nets are found by exact name.
proc ::tbs_clock::timer_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc ::tbs_clock::nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  return $nets
}

# Sink span in um and the axis (0 for x, 1 for y) along which it is longest.
proc ::tbs_clock::span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [where $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx >= $dy} { return [list [expr {$dx / 1000.0}] 0] }
  return [list [expr {$dy / 1000.0}] 1]
}

proc ::tbs_clock::buffer {net group name} {
  set driver [driver $net]
  set master [[[$driver getInst] getMaster] getName]
  # A clock gate or inverter drives the net: the tree's leaf buffer serves.
  if {![string match sg13g2_buf_* $master]} { set master $::env(TBS_CLOCK_BUFFER) }
  # insert_buffer appends a number to both names, so the new net is found
  # from the buffer that it returns.
  set made [insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] \
    -load_pins [timer_pins $group] -location [centroid $group] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $made]
  if {$inst eq "NULL" || $inst eq ""} { utl::error FLW 970 "clock split: buffer $name was not made" }
  set new NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set new [$iterm getNet] }
  }
  if {$new eq "NULL"} { utl::error FLW 973 "clock split: buffer [$inst getName] drives no net" }
  $new setSigType CLOCK
}

# A leaf net clocks registers and macros only; nets that feed buffers or
# clock gates are the tree's trunk and branches, long by design.
proc ::tbs_clock::is_leaf {sinks} {
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp|dlygate)} [$master getName]]} { return 0 }
  }
  return 1
}

proc ::tbs_clock::split_fanout {block prefix} {
  set count 0
  foreach net [nets $block] {
    if {[driver $net] eq "NULL"} continue
    set sinks [sinks $net]
    if {[llength $sinks] <= 8} continue
    set axis [lindex [span $sinks] 1]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [::tbs_clock::where $a] $axis] - [lindex [::tbs_clock::where $b] $axis]}
    }} $axis] $sinks]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set size   [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      buffer $net [lrange $sorted $first [expr {$first + $size - 1}]] ${prefix}_fanout_$count
      incr count
    }
  }
  return $count
}

proc ::tbs_clock::split_span {block limit prefix} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set made 0
    foreach net [nets $block] {
      set driver [driver $net]
      if {$driver eq "NULL"} continue
      set sinks [sinks $net]
      if {[llength $sinks] < 2 || ![is_leaf $sinks]} continue
      lassign [span $sinks] length axis
      if {$length <= $limit} {
        # A leaf buffer left far from a tight group of sinks: the tree of
        # the library-only build drove two registers over 430 um, and
        # their clock pins read 170 ps at the typical corner. The group
        # gets a repeater of its own beside it.
        lassign [where $driver] dx dy
        set reach 0
        foreach iterm $sinks {
          lassign [where $iterm] sx sy
          set reach [expr {max($reach, (abs($sx - $dx) + abs($sy - $dy)) / 1000.0)}]
        }
        if {$reach <= 1.5 * $limit} continue
        utl::info FLW 975 [format "clock split: %s reaches %.0f um from its driver, %d sinks moved behind %s_span_%d" \
          [$net getName] $reach [llength $sinks] $prefix $count]
        buffer $net $sinks ${prefix}_span_$count
        incr count
        incr made
        continue
      }
      set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [::tbs_clock::where $a] $axis] - [lindex [::tbs_clock::where $b] $axis]}
      }} $axis] $sinks]
      # Cut at the widest gap between neighbours along the axis.
      set cut 1
      set widest -1
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex [where [lindex $sorted $i]] $axis] - [lindex [where [lindex $sorted [expr {$i - 1}]]] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $i
        }
      }
      set low  [lrange $sorted 0 [expr {$cut - 1}]]
      set high [lrange $sorted $cut end]
      set at [lindex [where $driver] $axis]
      set low_end  [lindex [where [lindex $low end]] $axis]
      set high_end [lindex [where [lindex $high 0]] $axis]
      # The group whose near edge is further from the driver is moved.
      set far [expr {abs($at - $low_end) > abs($at - $high_end) ? $low : $high}]
      utl::info FLW 971 [format "clock split: %s spans %.0f um, %d of %d sinks moved behind %s_span_%d" \
        [$net getName] $length [llength $far] [llength $sinks] $prefix $count]
      buffer $net $far ${prefix}_span_$count
      incr count
      incr made
    }
    if {$made == 0} break
  }
  return $count
}
