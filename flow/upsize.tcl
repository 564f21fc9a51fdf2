# ============================================================================
# upsize.tcl  Drivers of long routed nets, sized up on extracted parasitics
# ============================================================================

# repair_design judges a routed net by its own Steiner estimate, which is
# shorter than the detailed route, and a net that it buffers has no
# parasitics until it is routed. On route 4 that left single-drive cells on
# 450 to 900 um of wire (334 fF, limit 300) and on two event RAM inputs
# (0.685 ns, limit 0.595) at sign-off. This pass reads the load and slew of
# each net from the extracted parasitics that are loaded, and where either
# is above TBS_UPSIZE_FRACTION of its limit it sizes the driver up to the
# next drive of the same function, which keeps the routed wire and so its
# parasitics. A driver without a stronger twin gets a buffer beside it that
# takes all its loads. Rounds repeat until nothing is left or 4 are done.

namespace eval ::tbs_upsize {
  variable buffer sg13g2_buf_8
}

# Pins above the fraction of their limit, from the timer's own check
# report: {pin value limit} for each, in the report's order.
proc ::tbs_upsize::near_limit {kind fraction} {
  set flag [dict get {slew -max_slew capacitance -max_capacitance} $kind]
  set text [sta::redirect_string_begin]
  report_check_types $flag -max_count 5000 -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set seen [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)} $line -> pin limit value slack]} continue
    if {$limit <= 0 || $value <= $fraction * $limit} continue
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend found [list $pin $value $limit]
  }
  return $found
}

# The report prints names without the escapes that flat instance names
# hold (u_merge.grant_time\[8\]$_DFF_PN0_), so the instance is looked up in
# the database under both spellings and the timer's pin is found from it.
proc ::tbs_upsize::timer_pin {pin_name} {
  set block [ord::get_db_block]
  set cut  [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set port [string range $pin_name [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { return "" }
  set pin [sta::find_pin "[$inst getName]/$port"]
  if {$pin eq "NULL"} { return "" }
  return $pin
}

proc ::tbs_upsize::driver_of {pin_name} {
  set pin [timer_pin $pin_name]
  if {$pin eq ""} {
    utl::warn FLW 983 "upsize: no pin $pin_name in the database"
    return ""
  }
  if {[sta::pin_direction $pin] eq "output"} { return $pin }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

# The next stronger cell of the same function: name_1 -> name_2 and so on,
# skipping cells that are barred.
proc ::tbs_upsize::stronger {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]} continue
    if {$other <= $drive} continue
    if {[get_property $cell dont_use]} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc ::tbs_upsize::run {fraction prefix} {
  variable buffer
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  # A driver that got a buffer keeps its old net's parasitics until the
  # routing is redone, so it is not judged again.
  set handled [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach kind {slew capacitance} {
      foreach item [near_limit $kind $fraction] {
        lassign $item pin value limit
        set driver [driver_of $pin]
        if {$driver eq "" || [$driver is_top_level_port]} continue
        set db_inst [sta::sta_to_db_inst [$driver instance]]
        set name [$db_inst getName]
        if {[dict exists $drivers $name] || [dict exists $handled $name]} continue
        dict set drivers $name [list $kind $pin $value $limit]
      }
    }
    if {[dict size $drivers] == 0} break
    dict for {name why} $drivers {
      lassign $why kind pin value limit
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL"} continue
      set master [[$db_inst getMaster] getName]
      if {[$db_inst isFixed] || [[$db_inst getMaster] isBlock]} continue
      set next [stronger $master]
      if {$next ne ""} {
        utl::info FLW 980 [format "upsize: %s %s at %s %.4g of %.4g, %s -> %s" \
          $kind $pin $name $value $limit $master $next]
        replace_cell [get_cells $name] [lindex [get_lib_cells $next] 0]
        incr resized
      } else {
        set out [driver_of $pin]
        set net [$out net]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set box [$db_inst getBBox]
        set at [list [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        utl::info FLW 981 [format "upsize: %s %s at %s %.4g of %.4g, %s has no stronger twin, %s takes its %d loads" \
          $kind $pin $name $value $limit $master $buffer [llength $loads]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location $at \
          -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
        incr buffered
        dict set handled $name 1
      }
    }
  }
  utl::info FLW 982 "upsize: $resized drivers sized up, $buffered buffers added, fraction $fraction"
  return [expr {$resized + $buffered}]
}
