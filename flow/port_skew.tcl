# ============================================================================
# port_skew.tcl  Port registers brought near the mean clock arrival
# ============================================================================

# Port budgets count from the mean clock arrival at the registers on port
# paths, and each of those registers must stand within 0.5 ns of that mean.
# On route 5 the last flop of scan chain 6 (u_frame_ctrl.done_overflow[8],
# which drives scan_out[6]) sat on a short gated branch and was clocked
# 0.54 ns early at the slow corner. Each register that is earlier than the
# mean by more than the given distance gets buffers in front of its clock
# pin, one at a time, until it is within that distance. A register later
# than that is moved from its leaf net to the net ahead of the leaf buffer,
# where that net has room under the fanout limit of 8. On route 5 a
# capture register of u_event_ram[2] was 0.50 ns late so.

namespace eval ::tbs_port {}

proc ::tbs_port::registers {clock_name} {
  set skip [list clk cmd_clk rst_n cmd_rst_n scan_en test_mode]
  set clock_pins [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set clock [get_property $path [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]
      if {$clock eq "" || [get_full_name $clock] ne $clock_name} continue
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      # Clock gates end gating checks, and are no port registers.
      if {[string match *lgcp* [get_property [get_lib_cells -of_objects $inst] name]]} continue
      foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

proc ::tbs_port::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc ::tbs_port::mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

proc ::tbs_port::skip_leaf {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return 0 }
  set parent [[$buffer findITerm A] getNet]
  if {$parent eq "NULL"} { return 0 }
  set sinks 0
  foreach other [$parent getITerms] {
    if {[$other isOutputSignal]} continue
    if {[string match *antenna* [[[$other getInst] getMaster] getName]]} continue
    incr sinks
  }
  if {$sinks >= 8} { return 0 }
  $iterm disconnect
  $iterm connect $parent
  return 1
}

proc ::tbs_port::balance {clock_name distance buffer prefix} {
  set pins [registers $clock_name]
  if {[llength $pins] == 0} { utl::error FLW 990 "port skew: no port registers on $clock_name" }
  set mean [mean $pins]
  utl::info FLW 991 [format "port skew: %d port registers on %s, mean clock arrival %.3f ns" \
    [llength $pins] $clock_name $mean]
  set count 0
  set moved 0
  foreach pin $pins {
    set start [arrival $pin]
    if {$start > $mean + $distance} {
      if {[skip_leaf $pin]} {
        utl::info FLW 995 [format "port skew: %s from %.3f to %.3f ns ahead of its leaf buffer" \
          [get_full_name $pin] $start [arrival $pin]]
        incr moved
      } else {
        utl::warn FLW 992 [format "port skew: %s late by %.3f ns" [get_full_name $pin] [expr {$start - $mean}]]
      }
      continue
    }
    set steps 0
    while {[arrival $pin] < $mean - $distance && $steps < 6} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set made [insert_buffer -buffer_cell $buffer -net [$pin net] -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]
      foreach iterm [[sta::sta_to_db_inst $made] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
      }
      incr steps
      incr count
    }
    if {$steps > 0} {
      utl::info FLW 993 [format "port skew: %s from %.3f to %.3f ns behind %d buffers" \
        [get_full_name $pin] $start [arrival $pin] $steps]
    }
  }
  utl::info FLW 994 "port skew: $count buffers and $moved registers moved on $clock_name"
  return $count
}
