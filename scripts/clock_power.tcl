# ============================================================================
# clock_power.tcl  Clock network cells, loads and power per load
# ============================================================================

proc fail {message} {
  puts "FAIL clock_power: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ---------------------------------------------------------------- inputs
foreach name {CLOCK_POWER_ODB CLOCK_POWER_SDC CLOCK_POWER_SAIFS CLOCK_POWER_WORK} {
  if {[setting $name] eq ""} { fail "$name is not set" }
}
set spef [setting CLOCK_POWER_SPEF]
set scope [setting CLOCK_POWER_SCOPE dut]
set work $::env(CLOCK_POWER_WORK)
set loads $::env(CLOCK_POWER_SAIFS)
if {[llength $loads] == 0 || [llength $loads] % 2 != 0} {
  fail "CLOCK_POWER_SAIFS must hold load and SAIF pairs: $loads"
}
set inputs [list $::env(CLOCK_POWER_ODB) $::env(CLOCK_POWER_SDC)]
if {$spef ne ""} { lappend inputs $spef }
foreach {load saif} $loads { lappend inputs $saif }
foreach file $inputs {
  if {![file readable $file]} { fail "missing input $file" }
}
file mkdir $work

# ---------------------------------------------------------------- libraries
# The typical corner's files, as flow/libs.mk names them.
foreach name {TBS_CELL_LIB_TYP TBS_SRAM_LIBS_TYP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach library [concat $::env(TBS_CELL_LIB_TYP) $::env(TBS_SRAM_LIBS_TYP)] {
  if {![file readable $library]} { fail "missing Liberty $library" }
  read_liberty $library
  puts "LIBERTY $library"
}

# ---------------------------------------------------------------- design
read_db $::env(CLOCK_POWER_ODB)
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(SDC_TEST_PINS_FREE)

# The SDC propagates the clocks only when told that the tree is built. The
# power check leaves them ideal, and CLOCK_POWER_CLOCKS=ideal repeats that.
set clocks [setting CLOCK_POWER_CLOCKS propagated]
if {$clocks ni {propagated ideal}} { fail "CLOCK_POWER_CLOCKS must be propagated or ideal, not $clocks" }
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(CLOCK_POWER_SDC)
puts "CLOCKS $clocks"
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS spef $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# ---------------------------------------------------------------- trace
# Every clock is followed from its port through buffers, inverters and
# clock gates, net by net in the database. Any other cell whose outputs are
# all clock pins to the timer is followed too and kept as kind logic.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_ff {iterm} {
  global input_cache
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists input_cache($key)]} {
    set port [[timer_pin $iterm] liberty_port]
    set input_cache($key) [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance] * 1e3}]
  }
  return $input_cache($key)
}

proc net_figures {net} {
  global scene routed length_nets
  if {[$net getWire] ne "NULL"} { set routed 1 }
  set pin_ff 0.0
  set wire_ff 0.0
  set fanout 0
  set timer_net ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} { incr fanout }
    if {$timer_net eq ""} { set timer_net [[timer_pin $iterm] net] }
  }
  if {$timer_net ne "" && $timer_net ne "NULL"} {
    lappend length_nets $timer_net
    set pin_ff [expr {[$timer_net pin_capacitance $scene max] * 1e15}]
    set wire_ff [expr {[$timer_net wire_capacitance $scene max] * 1e15}]
  }
  return [list $fanout $pin_ff $wire_ff]
}

set routed 0
set length_nets {}
set nodes {}
set sinks {}
set ports {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port_name [get_name $source]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port_name has no net" }
    set net [$bterm getNet]
    lappend ports [concat [list $clock_name $port_name [$net getName]] [net_figures $net]]
    set queue [list [list $net $port_name 0 {}]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net driver depth gates
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [timer_pin $iterm]
        set timer_inst [sta::find_instance $name]
        if {[get_property $timer_inst is_clock_gate]} {
          set kind gate
        } elseif {[get_property $timer_inst is_buffer]} {
          set kind buffer
        } elseif {[get_property $timer_inst is_inverter]} {
          set kind inverter
        } elseif {[get_property $timer_inst is_macro] || [get_property $timer_inst is_memory]} {
          set kind macro
        } elseif {[string match *antenna* $master]} {
          set kind diode
        } elseif {$pin ne "NULL" && [get_property $pin is_register_clock]} {
          set kind register
        } else {
          set out [output_iterm $inst]
          if {$out ne "NULL" && [sta::is_clock [timer_pin $out]]} { set kind logic } else { set kind other }
        }
        if {$kind in {gate buffer inverter logic}} {
          set out [output_iterm $inst]
          if {[info exists seen($name)]} { fail "$name is reached twice" }
          set seen($name) 1
          set out_net ""
          set figures {0 0.0 0.0}
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            set out_net [$out getNet]
            set figures [net_figures $out_net]
          }
          lappend nodes [concat [list $clock_name $name $master $kind $driver [expr {$depth + 1}] \
                                   [join $gates ";"] [expr {$out_net eq "" ? "" : [$out_net getName]}] \
                                   [input_ff $iterm]] $figures]
          set timer_out [expr {$out eq "NULL" ? "NULL" : [timer_pin $out]}]
          set node_pin($name) $timer_out
          if {$out_net ne ""} {
            set below $gates
            if {$kind eq "gate"} { lappend below $name }
            lappend queue [list $out_net $name [expr {$depth + 1}] $below]
          }
        } else {
          lappend sinks [list $clock_name $name $master $kind $driver $depth [join $gates ";"] \
                             [[$iterm getMTerm] getName] [input_ff $iterm]]
          set sink_pin($name/[[$iterm getMTerm] getName]) $pin
        }
      }
    }
  }
}
puts "TRACE nodes [llength $nodes] sinks [llength $sinks]"
if {[llength $nodes] == 0} { fail "no clock cells found from the clock ports" }

# Routed length of every clock net, from the detailed route. A placed
# database has none, and its lengths stay empty.
set lengths [dict create]
if {$routed} {
  set length_file [file join $work wire_length.txt]
  file delete -force $length_file
  report_wire_length -net $length_nets -detailed_route -file $length_file
  set handle [open $length_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)\s+\d+} $line -> net_name length]} { dict set lengths $net_name $length }
  }
  close $handle
  if {[dict size $lengths] == 0} { fail "report_wire_length gave no lengths in $length_file" }
}

proc wire_length {net_name} {
  global routed lengths
  if {!$routed} { return "" }
  if {[dict exists $lengths $net_name]} { return [dict get $lengths $net_name] }
  return 0.0
}

# Cells without outputs (fill, tap, diodes) count as clock network in
# report_power, so their leakage lands in the Clock group.
set silent {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists outputless($master_name)]} {
    set outputless($master_name) 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] in {OUTPUT INOUT}} { set outputless($master_name) 0 }
    }
  }
  if {$outputless($master_name)} {
    set timer_inst [sta::find_instance [$inst getName]]
    if {$timer_inst ne "NULL" && [get_property $timer_inst liberty_cell] ne ""} { lappend silent $timer_inst }
  }
}

# ---------------------------------------------------------------- power per load
set groups [open [file join $work groups.csv] w]
puts $groups "load,group,internal_w,switching_w,leakage_w,total_w,annotated,unannotated,clock,period_ns"
set group_names {Total Sequential Combinational Clock Macro Pad}
foreach {load saif} $loads {
  if {[catch {read_saif -scope $scope $saif} message]} { fail "$load: read_saif $saif: $message" }
  set annotation [file join $work annotation_$load.txt]
  report_activity_annotation > $annotation
  set handle [open $annotation]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*saif\s+(\d+)\s*$} $text -> annotated]} { set annotated 0 }
  if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $text -> unannotated]} { fail "$load: no annotation counts" }
  set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  puts [format "ANNOTATION %s saif %d unannotated %d (%.2f%%)" $load $annotated $unannotated [expr {100 * $share}]]
  if {$share < 0.95} { fail "$load: $saif annotates [format %.2f [expr {100 * $share}]]% of pins in scope $scope" }

  puts "REPORT $load begin"
  report_power -digits 6
  puts "REPORT $load end"

  set design [sta::design_power $scene]
  foreach group $group_names index {0 1 2 3 4 5} {
    set values [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]
    puts $groups [join [concat [list $load $group] $values [list $annotated $unannotated "" ""]] ,]
    if {$group eq "Clock"} { set clock_group $values }
  }
  foreach clock [all_clocks] {
    puts $groups [join [list $load period {} {} {} {} {} {} [get_name $clock] [get_property $clock period]] ,]
  }

  set traced {0 0 0 0}
  foreach node $nodes {
    set name [lindex $node 1]
    set values [sta::instance_power [sta::find_instance $name] $scene]
    set power($load,$name) $values
    set density 0.0
    if {$node_pin($name) ne "NULL"} { set density [lindex [get_property $node_pin($name) activity] 0] }
    set activity($load,$name) $density
    set traced [lmap sum $traced value $values { expr {$sum + $value} }]
  }
  foreach key [array names sink_pin] {
    set sink_activity($load,$key) [lindex [get_property $sink_pin($key) activity] 0]
    set sink_power($load,$key) [lindex [sta::instance_power [$sink_pin($key) instance] $scene] 3]
  }
  set leak {0 0 0 0}
  foreach inst $silent {
    set leak [lmap sum $leak value [sta::instance_power $inst $scene] { expr {$sum + $value} }]
  }
  set silent_power($load) $leak
  set found [expr {[lindex $traced 3] + [lindex $leak 3]}]
  set reported [lindex $clock_group 3]
  puts [format "SUM %s traced %.6f mW outputless %.6f mW Clock group %.6f mW" $load \
          [expr {1e3 * [lindex $traced 3]}] [expr {1e3 * [lindex $leak 3]}] [expr {1e3 * $reported}]]
  if {$reported <= 0 || abs($found - $reported) > 0.01 * $reported} {
    fail [format "%s: traced clock cells give %.6f mW, the Clock group %.6f mW" $load \
            [expr {1e3 * $found}] [expr {1e3 * $reported}]]
  }
}
close $groups

# ---------------------------------------------------------------- tables
set load_names {}
foreach {load saif} $loads { lappend load_names $load }

set table [open [file join $work nodes.csv] w]
set header {clock instance master kind driver depth gates net input_ff fanout pin_ff wire_ff wire_um}
foreach load $load_names {
  lappend header ${load}_density ${load}_internal_w ${load}_switching_w ${load}_leakage_w ${load}_total_w
}
puts $table [join $header ,]
foreach node $nodes {
  set name [lindex $node 1]
  set row [concat $node [list [wire_length [lindex $node 7]]]]
  foreach load $load_names { lappend row $activity($load,$name) {*}$power($load,$name) }
  puts $table [join $row ,]
}
close $table

set table [open [file join $work sinks.csv] w]
set header {clock instance master kind driver depth gates pin input_ff}
foreach load $load_names { lappend header ${load}_density ${load}_cell_total_w }
puts $table [join $header ,]
foreach sink $sinks {
  set key [lindex $sink 1]/[lindex $sink 7]
  set row $sink
  foreach load $load_names { lappend row $sink_activity($load,$key) $sink_power($load,$key) }
  puts $table [join $row ,]
}
close $table

set table [open [file join $work ports.csv] w]
puts $table "clock,port,net,fanout,pin_ff,wire_ff,wire_um"
foreach port $ports { puts $table [join [concat $port [list [wire_length [lindex $port 2]]]] ,] }
close $table

set table [open [file join $work outputless.csv] w]
puts $table "load,cells,internal_w,switching_w,leakage_w,total_w"
foreach load $load_names { puts $table [join [concat [list $load [llength $silent]] $silent_power($load)] ,] }
close $table

puts "DONE clock_power"
