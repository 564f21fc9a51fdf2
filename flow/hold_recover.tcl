# ============================================================================
# hold_recover.tcl  Hold cells that the final tree no longer needs
# ============================================================================

# Hold cells placed at the tree stage stay when the tree is balanced again,
# and in release 1.1 two of them put 1.20 ns on the second worst setup path
# for endpoints that had 0.4 ns of hold surplus once routed. A hold cell
# comes out when every path through it keeps its hold margin without the
# cell's own delay. The hold repair that follows puts back what is short.

namespace eval ::tbs_hold {}

proc ::tbs_hold::pin {inst name} {
  return [sta::find_pin "[$inst getName]/$name"]
}

proc ::tbs_hold::remove {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input eq "NULL" || $output eq "NULL"} { return 0 }

  # A cell that drives a port keeps it: the port names its net.
  if {[llength [$output getBTerms]]} { return 0 }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

proc ::tbs_hold::recover {block margin} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dlygate|buf)} $master]} continue
    set output [pin $inst X]
    if {$output eq ""} continue
    set net [[sta::sta_to_db_pin $output] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack]} continue
    lappend candidates [list $slack [$inst getName]]
  }

  # Largest surplus first; each cell is timed again after the ones before
  # it have gone, since cells in series share their paths.
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [$block findInst [lindex $candidate 1]]
    if {$inst eq "NULL"} continue
    set input [pin $inst A]
    set output [pin $inst X]
    set slack [get_property $output slack_min]
    set early_in  [get_property $input arrival_min_rise]
    set early_out [get_property $output arrival_min_rise]
    if {![string is double -strict $slack] || ![string is double -strict $early_in] ||
        ![string is double -strict $early_out]} continue
    if {$slack - ($early_out - $early_in) < $margin} continue
    incr removed [remove $inst]
  }
  utl::info FLW 968 [format "hold recovery: %d of %d hold cells taken out, margin %.3f ns" \
    $removed [llength $candidates] $margin]
  return $removed
}

# Hold repair inserts one master, an sg13g2_dlygate4sd3_1 of about 0.25 ns
# at the fast corner, also where a path is short by a few picoseconds. Each
# hold cell that keeps the margin with a faster master is swapped to the
# fastest one that does, which returns the surplus to the setup paths.
proc ::tbs_hold::trim {block margin masters} {
  set swapped [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set current [[$inst getMaster] getName]
    set position [lsearch -exact $masters $current]
    if {$position <= 0} continue
    incr count
    set output [pin $inst X]
    set net [[sta::sta_to_db_pin $output] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || $slack < $margin} continue
    foreach candidate [lrange $masters 0 [expr {$position - 1}]] {
      replace_cell [$inst getName] $candidate
      set slack [get_property [pin $inst X] slack_min]
      if {[string is double -strict $slack] && $slack >= $margin} {
        dict incr swapped "$current>$candidate"
        break
      }
      replace_cell [$inst getName] $current
    }
  }
  set total 0
  dict for {change number} $swapped {
    utl::info FLW 976 [format "hold trim: %d cells %s" $number $change]
    incr total $number
  }
  utl::info FLW 977 [format "hold trim: %d of %d hold cells swapped to a faster master, margin %.3f ns" \
    $total $count $margin]
  return $total
}
