# ============================================================================
# hold_census.tcl  Hold cells by stage, path class, master and surplus
# ============================================================================

proc fail {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ---------------------------------------------------------------- inputs
foreach name {HOLD_ODB HOLD_LIBERTY HOLD_SPEF HOLD_SDC HOLD_OUT} {
  if {[setting $name] eq ""} { fail "$name is not set" }
}
set out_dir      [file dirname $::env(HOLD_OUT)]
set table_file   [setting HOLD_TABLE [file join $out_dir hold_census.tsv]]
set hops_file    [setting HOLD_HOPS [file join $out_dir scan_hops.tsv]]
set summary_file [setting HOLD_SUMMARY [file join $out_dir hold_census.txt]]
set target       [setting HOLD_TARGET_NS 0.088]
set mode         [setting HOLD_MODE func]
set last_stage   [string map {_ " "} [setting HOLD_STAGE_LAST last_fix]]

# Stage databases as label=file, earliest first. A label may name several
# files, e.g. both databases of the global-route stage.
set stages {}
foreach item [setting HOLD_STAGE_ODBS] {
  if {![regexp {^([A-Za-z_]+)=(.+)$} $item -> label file]} { fail "stage database $item is not label=file" }
  lappend stages [list [string map {_ " "} $label] $file]
}
foreach file [concat $::env(HOLD_LIBERTY) $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC) \
                [lmap stage $stages { lindex $stage 1 }]] {
  if {![file readable $file]} { fail "missing input $file" }
}
if {![string is double -strict $target]} { fail "HOLD_TARGET_NS $target is not a number" }
if {$mode ni {func shift}} { fail "HOLD_MODE must be func or shift, not $mode" }
set started [clock seconds]

# ---------------------------------------------------------------- hold cells
# repair_timing -hold names its buffers holdN. Delay cells elsewhere are
# counted too unless they drive a clock net (the tree's balancing stages).
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc hold_kind {inst} {
  if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "clock" : "hold"}]
}

# The timer gives names without the database's escapes.
proc plain {name} { string map {"\\" ""} $name }

foreach library $::env(HOLD_LIBERTY) { read_liberty $library }
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set hold_cells {}
set clock_delay_cells 0
foreach inst [$block getInsts] {
  switch [hold_kind $inst] {
    hold  { lappend hold_cells $inst }
    clock { incr clock_delay_cells }
  }
}
if {![llength $hold_cells]} { fail "no hold cells in $::env(HOLD_ODB)" }

set cell_master [dict create]
set cell_area   [dict create]
set cell_net    [dict create]
set cell_by_timer_name [dict create]
foreach inst $hold_cells {
  set name   [$inst getName]
  dict set cell_by_timer_name [plain $name] $name
  set master [$inst getMaster]
  set net    [output_net $inst]
  dict set cell_master $name [$master getName]
  dict set cell_area   $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set cell_net    $name [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set masters [dict create]
dict for {name master} $cell_master {
  dict incr masters $master
  dict set master_area $master [dict get $cell_area $name]
}
set total_area [tcl::mathop::+ {*}[dict values $cell_area]]
dict for {master count} $masters {
  puts [format "HOLD cells %-22s %5d %10.1f um2" $master $count [expr {$count * [dict get $master_area $master]}]]
}
puts [format "HOLD cells total %d %.1f um2, delay cells on clock nets left out %d" \
  [llength $hold_cells] $total_area $clock_delay_cells]

# ---------------------------------------------------------------- stages
# A cell was placed by the first stage database that holds an instance of
# its name driving a net of the same name, if every later database holds
# it too. Cells that no stage database holds came in after the last of
# them. A name that drops out and comes back, or that drives another net,
# may have been reused by a later repair, so its stage stays undecided.
set stage_labels {}
foreach stage $stages {
  if {[lindex $stage 0] ni $stage_labels} { lappend stage_labels [lindex $stage 0] }
}
set stage_rows {}
set presence [dict create]
foreach stage $stages {
  lassign $stage label file
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  if {[$stage_db getChip] eq "NULL"} { fail "no design in stage database $file" }
  set stage_block [[$stage_db getChip] getBlock]
  set own  0
  set kept 0
  foreach inst [$stage_block getInsts] {
    if {[hold_kind $inst] ne "hold"} continue
    incr own
    if {[dict exists $cell_master [$inst getName]]} { incr kept }
  }
  dict for {name net} $cell_net {
    set other [$stage_block findInst $name]
    if {$other eq "NULL"} {
      dict lappend presence $name 0
    } else {
      set other_net [output_net $other]
      dict lappend presence $name [expr {$other_net ne "NULL" && [$other_net getName] eq $net ? 1 : 2}]
    }
  }
  lappend stage_rows [list $label $file $own $kept]
  odb::dbDatabase_destroy $stage_db
}

set cell_stage [dict create]
dict for {name net} $cell_net {
  if {![llength $stages]} { dict set cell_stage $name undecided; continue }
  set seen [dict get $presence $name]
  set first [lsearch -not -exact $seen 0]
  if {$first < 0} {
    dict set cell_stage $name $last_stage
  } elseif {[lsearch -not -exact [lrange $seen $first end] 1] < 0} {
    dict set cell_stage $name [lindex $stages $first 0]
  } else {
    dict set cell_stage $name undecided
  }
}
set stage_order [concat $stage_labels [list $last_stage undecided]]

# ---------------------------------------------------------------- timing
# Parasitics are read ahead of the constraints, whose port budgets count
# from the clock arrivals, and again after them, as the sign-off session
# does.
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_TEST_PINS_FREE)
set ::clock_tree_built 1
source $::env(HOLD_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HOLD_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm
suppress_message STA 1010

set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "HOLD worst hold %.3f" $worst_hold]

# Input budgets count from a reference register's clock pin (the SDC's
# at_mean_arrival), which is the launch clock of a port path.
set reference_pins [dict create]
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] { dict set reference_pins [lindex [split $key ,] 0] $pin }
}

# ---------------------------------------------------------------- paths
# A path end is read out at once: the next timing query may free it.
proc instance_of {pin_name} {
  if {[regexp {^(.*)/[^/]+$} $pin_name -> inst]} { return $inst }
  return ""
}

proc path_record {path_end} {
  set start      [get_property $path_end startpoint]
  set end        [get_property $path_end endpoint]
  set start_port [$start is_top_level_port]
  set clock      [get_property $path_end startpoint_clock]
  set clock      [expr {$clock in {"" NULL} ? "" : [get_full_name $clock]}]

  set cells {}
  set previous {}
  foreach point [get_property $path_end points] {
    set inst [instance_of [get_full_name [$point pin]]]
    set arrival [$point arrival]
    if {[dict exists $::cell_by_timer_name $inst] && [lindex $previous 0] eq $inst} {
      lappend cells [list [dict get $::cell_by_timer_name $inst] [expr {($arrival - [lindex $previous 1]) * 1e9}]]
    }
    set previous [list $inst $arrival]
  }

  if {$start_port} {
    set launch_pin [expr {[dict exists $::reference_pins $clock] ? [dict get $::reference_pins $clock] : ""}]
  } else {
    set pins [[$path_end path] pins]
    set position [lsearch -exact $pins $start]
    set launch_pin [expr {$position < 0 ? "" : [lindex $pins [expr {$position + 1}]]}]
  }
  set start_name [get_full_name $start]
  set start_inst ""
  if {!$start_port} {
    set start_name [instance_of $start_name]
    set start_inst [sta::sta_to_db_inst [$start instance]]
  }
  set end_inst [expr {[$end is_top_level_port] ? "" : [sta::sta_to_db_inst [$end instance]]}]
  return [dict create start $start_name start_port $start_port start_inst $start_inst \
    end [get_full_name $end] end_pin $end end_inst $end_inst \
    slack [get_property $path_end slack] capture [expr {[$path_end target_clk_delay] * 1e9}] \
    launch_pin $launch_pin cells $cells]
}

proc class_of {record} {
  set start [dict get $record start]
  if {[dict get $record start_port]} {
    if {[regexp {^(ev_data|ev_valid)\[} $start]} { return "ev_data/ev_valid" }
    if {[regexp {^(cmd_data\[|cmd_valid$)} $start]} { return "cmd_data/cmd_valid" }
    if {[regexp {^scan_in\[} $start]} { return "scan_in" }
    return other
  }
  set pin [dict get $record end_pin]
  set end [dict get $record end]
  if {[$pin is_top_level_port]} { return other }
  if {[string match */SCD $end]} { return "scan hop" }
  if {[[[dict get $record end_inst] getMaster] isBlock]} { return "macro input" }
  if {[string match */D $end]} { return "register to register" }
  return other
}

# Each cell is charged to the worst hold path through it. Cells are taken
# in order of their own worst slack, so every cell lands on a path whose
# slack is its own, and cells in series on one path are charged together.
set order {}
set untimed {}
set cell_slack [dict create]
foreach name [dict keys $cell_master] {
  set inst [$block findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set pin [sta::find_pin "[plain $name]/[[$output getMTerm] getName]"]
  set slack [expr {$pin eq "NULL" ? "" : [get_property $pin slack_min]}]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend untimed $name
  } else {
    lappend order [list $slack $name $pin]
    dict set cell_slack $name $slack
  }
}

set charged [dict create]
set records {}
foreach item [lsort -real -index 0 [lsort -index 1 $order]] {
  lassign $item slack name pin
  if {[dict exists $charged $name]} continue
  set best ""
  foreach path_end [find_timing_paths -through $pin -path_delay min] {
    if {$best eq "" || [get_property $path_end slack] < [get_property $best slack]} { set best $path_end }
  }
  if {$best eq ""} { lappend untimed $name; continue }
  set record [path_record $best]
  set index [llength $records]
  set own {}
  foreach cell [dict get $record cells] {
    lassign $cell cell_name delay
    if {[dict exists $charged $cell_name]} continue
    dict set charged $cell_name [list $index $delay]
    lappend own $cell_name
  }
  # A cell missing from its own worst path is charged with no delay.
  if {![dict exists $charged $name]} {
    dict set charged $name [list $index ""]
    lappend own $name
  }
  dict set record own $own
  lappend records $record
}
foreach name $untimed { dict set charged $name [list "" ""] }

# ---------------------------------------------------------------- scan hops
set scan_pins {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set pin [sta::find_pin "[plain [$inst getName]]/SCD"]
  if {$pin ne "NULL"} { lappend scan_pins $pin }
}
set hops {}
set scan_in_ends 0
if {[llength $scan_pins]} {
  foreach path_end [find_timing_paths -to $scan_pins -path_delay min -group_path_count [llength $scan_pins] \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set record [path_record $path_end]
    if {[dict get $record start_port]} { incr scan_in_ends; continue }
    dict set hops [dict get $record end] $record
  }
}
set untimed_hops [expr {[llength $scan_pins] - [dict size $hops] - $scan_in_ends}]

# ---------------------------------------------------------------- clock arrivals
set launch_cache [dict create]
proc launch_of {record} {
  set pin [dict get $record launch_pin]
  if {$pin eq ""} { return "" }
  if {![dict exists $::launch_cache $pin]} {
    set time [get_property $pin arrival_min_rise]
    dict set ::launch_cache $pin [expr {[string is double -strict $time] ? $time : ""}]
  }
  return [dict get $::launch_cache $pin]
}

set spare_cells [dict create]
for {set index 0} {$index < [llength $records]} {incr index} {
  set record [lindex $records $index]
  set given 0.0
  foreach name [dict get $record own] {
    set delay [lindex [dict get $charged $name] 1]
    if {$delay ne ""} { set given [expr {$given + $delay}] }
  }
  set surplus [expr {[dict get $record slack] - $target}]
  set needed [expr {max(0.0, $given - $surplus)}]

  # Spare cells: taken out one by one, smallest delay first, while the rest
  # still give the needed delay.
  set spare 0
  set left $given
  foreach item [lsort -real -index 0 [lmap name [dict get $record own] {
    set delay [lindex [dict get $charged $name] 1]
    if {$delay eq ""} continue
    list $delay $name
  }]] {
    lassign $item delay name
    if {$left - $delay < $needed} break
    set left [expr {$left - $delay}]
    dict set spare_cells $name 1
    incr spare
  }
  dict set record spare   $spare
  dict set record class   [class_of $record]
  dict set record launch  [launch_of $record]
  dict set record given   $given
  dict set record surplus $surplus
  dict set record needed  $needed
  dict set record on_path [tcl::mathop::+ 0.0 {*}[lmap cell [dict get $record cells] { lindex $cell 1 }]]
  lset records $index $record
}
dict for {end record} $hops { dict set hops $end launch [launch_of $record] }

# ---------------------------------------------------------------- clock tree
# The cells upstream of a clock pin, nearest first, through each clock
# gate's CLK input and each buffer's single input, as the netlist has them.
set chains [dict create]
proc clock_chain {net} {
  set leaf [$net getName]
  if {[dict exists $::chains $leaf]} { return [dict get $::chains $leaf] }
  set chain {}
  set visited [dict create]
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm; break } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend chain [list [$inst getName] $master [[$driver getMTerm] getName]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set next [$inst findITerm CLK]
    if {![string match *lgcp* $master] || $next eq "NULL"} {
      if {[llength $inputs] != 1} break
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  dict set ::chains $leaf $chain
  return $chain
}

proc register_chain {inst} {
  if {$inst in {"" NULL} || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} { return "" }
  set net [[$inst findITerm CLK] getNet]
  return [list [$net getName] [clock_chain $net]]
}

proc gates_of {chain} {
  lmap cell $chain { if {[string match *lgcp* [lindex $cell 1]]} { lindex $cell 0 } else continue }
}

# Leaf net: one net at both clock pins. Leaf gate: two leaf nets below the
# same nearest clock gate. Branch gate: two nearest gates below a common
# gate. Nothing: no clock gate in common. The pessimism removed is the
# spread of late and early arrival at the output of the nearest common cell.
proc share_of {launch capture} {
  set a [register_chain $launch]
  set b [register_chain $capture]
  if {$a eq "" || $b eq ""} { return [list undecided "" "" "" ""] }
  lassign $a net_a chain_a
  lassign $b net_b chain_b
  set names_b [lmap cell $chain_b { lindex $cell 0 }]
  set common ""
  set depth_a ""
  set depth_b ""
  set pessimism ""
  for {set i 0} {$i < [llength $chain_a]} {incr i} {
    set j [lsearch -exact $names_b [lindex $chain_a $i 0]]
    if {$j < 0} continue
    lassign [lindex $chain_a $i] common master output
    set depth_a [expr {$i + 1}]
    set depth_b [expr {$j + 1}]
    set pin [sta::find_pin "[plain $common]/$output"]
    if {$pin ne "NULL"} {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        set pessimism [expr {$late - $early}]
      }
    }
    break
  }
  set gates_a [gates_of $chain_a]
  set gates_b [gates_of $chain_b]
  if {$net_a eq $net_b} {
    set share "leaf net"
  } elseif {[llength $gates_a] && [lindex $gates_a 0] eq [lindex $gates_b 0]} {
    set share "leaf gate"
  } elseif {[llength [lmap gate $gates_a { if {$gate in $gates_b} { set gate } else continue }]]} {
    set share "branch gate"
  } else {
    set share nothing
  }
  return [list $share $common $depth_a $depth_b $pessimism]
}

dict for {end record} $hops {
  lassign [share_of [dict get $record start_inst] [dict get $record end_inst]] share common depth_a depth_b pessimism
  set launch [dict get $record launch]
  set skew [expr {$launch eq "" ? "" : [dict get $record capture] - $launch}]
  dict set hops $end share  $share
  dict set hops $end common [plain $common]
  dict set hops $end depths [list $depth_a $depth_b]
  dict set hops $end skew   $skew
  dict set hops $end crpr   $pessimism
  dict set hops $end net_skew [expr {$skew eq "" || $pessimism eq "" ? "" : $skew - $pessimism}]
  dict set hops $end count  0
  dict set hops $end area   0.0
}

# ---------------------------------------------------------------- tallies
set class_order {"scan hop" "register to register" "macro input" "ev_data/ev_valid" "cmd_data/cmd_valid"
                 "scan_in" other untimed}
set bins {"below 0.05" "0.05 to 0.15" "above 0.15"}
proc bin_of {surplus} {
  if {$surplus < 0.05} { return "below 0.05" }
  if {$surplus <= 0.15} { return "0.05 to 0.15" }
  return "above 0.15"
}

proc add {name key value} {
  upvar #0 $name table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $value}]
}

set cell_class [dict create]
set by_master  [dict create]
set by_stage   [dict create]
set by_master_area [dict create]
set by_stage_area  [dict create]
set by_stage_spare [dict create]
set by_surplus [dict create]
set orphans 0
dict for {name charge} $charged {
  lassign $charge index delay
  set area  [dict get $cell_area $name]
  set stage [dict get $cell_stage $name]
  if {$index eq ""} {
    set class untimed
  } else {
    set record [lindex $records $index]
    set class [dict get $record class]
    dict incr by_surplus [list $class [bin_of [dict get $record surplus]]]
    if {$class eq "scan hop"} {
      set end [dict get $record end]
      if {[dict exists $hops $end]} {
        dict set hops $end count [expr {[dict get $hops $end count] + 1}]
        dict set hops $end area  [expr {[dict get $hops $end area] + $area}]
      } else {
        incr orphans
      }
    }
  }
  dict set cell_class $name $class
  foreach key [list [list $class [dict get $cell_master $name]] [list all [dict get $cell_master $name]]] {
    add by_master $key 1
    add by_master_area $key $area
  }
  foreach key [list [list $class $stage] [list all $stage]] {
    add by_stage $key 1
    add by_stage_area $key $area
    if {[dict exists $spare_cells $name]} { add by_stage_spare $key 1 }
  }
}
if {$orphans} { fail "$orphans scan-hop cells end on a scan pin without a timed hop" }

# Every cell must sit on a path as bad as its own worst, to the picosecond.
set off_worst 0
dict for {name charge} $charged {
  set index [lindex $charge 0]
  if {$index eq ""} continue
  if {[dict get [lindex $records $index] slack] - [dict get $cell_slack $name] > 0.001} { incr off_worst }
}
if {[dict size $cell_class] != [llength $hold_cells]} {
  fail "[dict size $cell_class] of [llength $hold_cells] hold cells classified"
}

set by_class [dict create]
foreach record $records {
  set class [dict get $record class]
  foreach field {given needed surplus spare} { add by_class [list $class $field] [dict get $record $field] }
  add by_class [list $class paths] 1
  dict incr by_surplus [list $class [bin_of [dict get $record surplus]] paths]
}

# ---------------------------------------------------------------- per-cell table
proc fixed {value {digits 4} {blank ""}} {
  if {$value eq ""} { return $blank }
  return [format %.${digits}f $value]
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {cell master delay class start end slack cells_on_path cell_delay_on_path launch capture \
                 stage area_um2 surplus spare} \t]
dict for {name charge} $charged {
  lassign $charge index delay
  set row [list $name [dict get $cell_master $name] [fixed $delay] [dict get $cell_class $name]]
  if {$index eq ""} {
    lappend row "" "" "" "" "" "" ""
    set surplus ""
  } else {
    set record [lindex $records $index]
    set launch [dict get $record launch]
    lappend row [dict get $record start] [dict get $record end] [format %.4f [dict get $record slack]] \
      [llength [dict get $record cells]] [format %.4f [dict get $record on_path]] \
      [fixed $launch] [format %.4f [dict get $record capture]]
    set surplus [format %.4f [dict get $record surplus]]
  }
  lappend row [dict get $cell_stage $name] [format %.2f [dict get $cell_area $name]] $surplus \
    [dict exists $spare_cells $name]
  puts $out [join $row \t]
}
close $out

# ---------------------------------------------------------------- scan hop table
set out [open $hops_file w]
puts $out [join {start end slack launch capture capture_minus_launch crpr capture_minus_launch_after_crpr share \
                 common_cell launch_stages capture_stages cells_on_path delay_on_path hold_cells hold_area_um2} \t]
set share_order {"leaf net" "leaf gate" "branch gate" nothing undecided}
set by_share [dict create]
dict for {end hop} $hops {
  lassign [dict get $hop depths] depth_a depth_b
  set times [lmap field {slack launch capture skew crpr net_skew} { fixed [dict get $hop $field] }]
  set delay [tcl::mathop::+ 0.0 {*}[lmap cell [dict get $hop cells] { lindex $cell 1 }]]
  puts $out [join [list [dict get $hop start] $end {*}$times [dict get $hop share] [dict get $hop common] \
    $depth_a $depth_b [llength [dict get $hop cells]] [format %.4f $delay] [dict get $hop count] \
    [format %.2f [dict get $hop area]]] \t]
  set share [dict get $hop share]
  dict lappend by_share $share $end
}
close $out

# ---------------------------------------------------------------- machine-readable tables
set rows {}
proc row {table class key measure value} { lappend ::rows [join [list $table $class $key $measure $value] \t] }
row total all all cells [llength $hold_cells]
row total all all area_um2 [format %.2f $total_area]
row total all all worst_hold_ns [format %.4f $worst_hold]
row total all all target_ns $target
row total all all mode $mode
row total all all clock_delay_cells $clock_delay_cells
row total all all untimed [llength $untimed]
row total all all off_worst $off_worst
row total all all undecided_stage [llength [lsearch -all -exact [dict values $cell_stage] undecided]]
foreach stage_row $stage_rows {
  lassign $stage_row label file own kept
  row database $label $file hold_cells $own
  row database $label $file kept $kept
}
foreach class [concat $class_order all] {
  foreach key [lsort [dict keys $by_master]] {
    if {[lindex $key 0] ne $class} continue
    row master $class [lindex $key 1] cells [dict get $by_master $key]
    row master $class [lindex $key 1] area_um2 [format %.2f [dict get $by_master_area $key]]
  }
  foreach stage $stage_order {
    if {![dict exists $by_stage [list $class $stage]]} continue
    row stage $class $stage cells [dict get $by_stage [list $class $stage]]
    row stage $class $stage area_um2 [format %.2f [dict get $by_stage_area [list $class $stage]]]
    set key [list $class $stage]
    row stage $class $stage spare_cells [expr {[dict exists $by_stage_spare $key] ? [dict get $by_stage_spare $key] : 0}]
  }
  if {[dict exists $by_class [list $class paths]]} {
    row surplus $class all paths [dict get $by_class [list $class paths]]
    row surplus $class all spare_cells [dict get $by_class [list $class spare]]
    foreach field {given needed surplus} {
      row surplus $class all ${field}_ns [format %.4f [dict get $by_class [list $class $field]]]
    }
    foreach bin $bins {
      foreach {measure key} [list cells [list $class $bin] paths [list $class $bin paths]] {
        row surplus $class $bin $measure [expr {[dict exists $by_surplus $key] ? [dict get $by_surplus $key] : 0}]
      }
    }
  }
}

set share_rows {}
foreach share $share_order {
  if {![dict exists $by_share $share]} continue
  set ends [dict get $by_share $share]
  set skews    [lmap end $ends { set skew [dict get $hops $end skew]; if {$skew eq ""} continue; set skew }]
  set net      [lmap end $ends { set skew [dict get $hops $end net_skew]; if {$skew eq ""} continue; set skew }]
  set counts   [lmap end $ends { dict get $hops $end count }]
  set area     [tcl::mathop::+ 0.0 {*}[lmap end $ends { dict get $hops $end area }]]
  set carrying [llength [lsearch -all -not -exact $counts 0]]
  set late     [llength [lmap skew $net { if {$skew > 0.05} { set skew } else continue }]]
  set worst    [tcl::mathfunc::min {*}[lmap end $ends { dict get $hops $end slack }]]
  set mean     [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / [llength $skews] : 0.0}]
  set high     [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0.0}]
  set net_mean [expr {[llength $net] ? [tcl::mathop::+ {*}$net] / [llength $net] : 0.0}]
  set net_high [expr {[llength $net] ? [tcl::mathfunc::max {*}$net] : 0.0}]
  lappend share_rows [list $share [llength $ends] $carrying [tcl::mathop::+ 0 {*}$counts] $area $mean $high \
    $net_mean $net_high $late $worst]
  foreach measure {hops hops_with_cells cells area_um2 skew_mean_ns skew_max_ns skew_after_crpr_mean_ns \
                   skew_after_crpr_max_ns late_hops worst_slack_ns} \
          value [lrange [lindex $share_rows end] 1 end] {
    row share "scan hop" $share $measure [expr {[string is integer -strict $value] ? $value : [format %.4f $value]}]
  }
}
row share "scan hop" all scan_pins [llength $scan_pins]
row share "scan hop" all scan_in_ends $scan_in_ends
row share "scan hop" all untimed_hops $untimed_hops

set worst_hops [lrange [lsort -real -index 1 [lmap {end hop} $hops { list $end [dict get $hop slack] }]] 0 4]
set rank 0
foreach item $worst_hops {
  set hop [dict get $hops [lindex $item 0]]
  incr rank
  foreach measure {start end slack launch capture skew crpr net_skew share count} {
    set value [expr {$measure eq "end" ? [lindex $item 0] : [dict get $hop $measure]}]
    if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.4f $value] }
    row worst_hop "scan hop" $rank $measure $value
  }
}

set out [open $table_file w]
puts $out [join {table class key measure value} \t]
puts $out [join $rows \n]
close $out

# ---------------------------------------------------------------- summary
proc line {text} { lappend ::summary $text }
set summary {}
line "Hold census of $::env(HOLD_ODB)"
line "parasitics $::env(HOLD_SPEF)"
line "Liberty [join $::env(HOLD_LIBERTY) {, }]"
line "constraints $::env(HOLD_SDC), $mode mode with scan_en and test_mode held\
  [expr {$mode eq "func" ? "low" : "high"}], propagated clocks"
line [format "worst hold %.3f ns, target %.3f ns" $worst_hold $target]
line ""
line "Hold cell: an instance named hold* or of a sg13g2_dlygate* master that drives no clock net."
line "Path: the worst hold path through a cell. Cells are taken in order of their own worst slack, and"
line "  every cell on a path that is not yet charged is charged to it, so each path carries its own cells."
line "Stage: the first stage database holding an instance of the cell's name that drives the same net,"
line "  and every later one holding it too; '$last_stage' when no stage database holds it; 'undecided'"
line "  when the name drops out and comes back or drives another net."
line "Delay: arrival at the cell's output minus arrival at its input on its path, fast corner."
line "Given: the delay of the path's own cells. Surplus: the path's hold slack minus the target."
line "Needed: given minus surplus, at least zero, i.e. the delay that the path's own cells must still give"
line "  for the path to sit at the target with everything else unchanged."
line "Spare: cells of a path that could each be taken out, smallest delay first, with the rest still"
line "  giving the needed delay."
line "Launch and capture: early clock arrival at the launching clock pin (for a port, at the SDC's"
line "  reference register) and late arrival at the capturing one, before uncertainty and CRPR."
line "Net: capture minus launch less the pessimism removed (CRPR), i.e. the late-early spread of"
line "  arrival at the output of the nearest cell common to both clock paths."
line "Sharing: leaf net (one clock net at both clock pins), leaf gate (two leaf nets below the same"
line "  nearest clock gate), branch gate (two nearest gates below a common clock gate upstream),"
line "  nothing (no clock gate in common)."
line ""

line "Stage databases"
line [format "  %-14s %8s %8s  %s" stage "cells" "kept" database]
foreach stage_row $stage_rows {
  lassign $stage_row label file own kept
  line [format "  %-14s %8d %8d  %s" $label $own $kept $file]
}
if {![llength $stage_rows]} { line "  none given, so every stage is undecided" }
line ""

line "Hold cells by class and stage (count, um2)"
set header [format "  %-22s" class]
foreach stage $stage_order { append header [format " %16s" $stage] }
line "$header [format %16s total]"
foreach class [concat $class_order all] {
  set text [format "  %-22s" $class]
  set count 0
  set area 0.0
  foreach stage $stage_order {
    set key [list $class $stage]
    if {[dict exists $by_stage $key]} {
      append text [format " %6d %9.1f" [dict get $by_stage $key] [dict get $by_stage_area $key]]
      if {$class ne "all"} {
        incr count [dict get $by_stage $key]
        set area [expr {$area + [dict get $by_stage_area $key]}]
      }
    } else {
      append text [format " %6d %9.1f" 0 0.0]
    }
  }
  if {$class eq "all"} { set count [llength $hold_cells]; set area $total_area }
  if {$class ne "all" && !$count} continue
  line "$text [format {%6d %9.1f} $count $area]"
}
line ""

line "Spare cells by class and stage (count)"
set header [format "  %-22s" class]
foreach stage $stage_order { append header [format " %12s" $stage] }
line "$header [format %12s total]"
foreach class [concat $class_order all] {
  set counts [lmap stage $stage_order {
    set key [list $class $stage]
    expr {[dict exists $by_stage_spare $key] ? [dict get $by_stage_spare $key] : 0}
  }]
  if {$class ne "all" && ![dict exists $by_class [list $class paths]]} continue
  line [format "  %-22s[string repeat { %12d} [llength $counts]] %12d" $class {*}$counts [tcl::mathop::+ {*}$counts]]
}
line ""

line "Hold cells by class and master (count, um2)"
foreach class [concat $class_order all] {
  foreach key [lsort [dict keys $by_master]] {
    if {[lindex $key 0] ne $class} continue
    line [format "  %-22s %-22s %6d %10.1f" {*}$key [dict get $by_master $key] [dict get $by_master_area $key]]
  }
}
line ""

line "Delay given against delay needed, by class (ns; cells by their path's surplus)"
line [format "  %-22s %6s %6s %6s %9s %9s %9s %10s %10s %10s" class cells paths spare given needed surplus \
  "<0.05" "0.05-0.15" ">0.15"]
foreach class $class_order {
  if {![dict exists $by_class [list $class paths]]} continue
  set counts [lmap bin $bins {
    expr {[dict exists $by_surplus [list $class $bin]] ? [dict get $by_surplus [list $class $bin]] : 0}
  }]
  set figures [lmap field {paths spare given needed surplus} { dict get $by_class [list $class $field] }]
  line [format "  %-22s %6d %6d %6d %9.3f %9.3f %9.3f %10d %10d %10d" $class [tcl::mathop::+ {*}$counts] \
    {*}$figures {*}$counts]
}
if {[llength $untimed]} { line "  untimed cells: [llength $untimed] ([join [lrange [lsort $untimed] 0 9] { }])" }
line "  cells charged to a path above their own worst slack: $off_worst"
line ""

line "Clock arrivals of the paths with hold cells, by class (ns, means over paths)"
line [format "  %-22s %6s %9s %9s %9s %9s %9s" class paths launch capture c-l "min slack" "mean slack"]
foreach class $class_order {
  set timed [lmap record $records {
    if {[dict get $record class] ne $class || [dict get $record launch] eq ""} continue
    list [dict get $record launch] [dict get $record capture] [dict get $record slack]
  }]
  if {![llength $timed]} continue
  set count [llength $timed]
  set sums [lmap column {0 1 2} { tcl::mathop::+ {*}[lmap item $timed { lindex $item $column }] }]
  lassign $sums launch capture slack
  set low [tcl::mathfunc::min {*}[lmap item $timed { lindex $item 2 }]]
  line [format "  %-22s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $class $count [expr {$launch / $count}] \
    [expr {$capture / $count}] [expr {($capture - $launch) / $count}] $low [expr {$slack / $count}]]
}
line ""

line "Scan hops (SCD endpoints with a register start) by clock sharing"
line [format "  %-12s %6s %10s %6s %9s %9s %9s %9s %9s %9s %9s" share hops "with cells" cells um2 "mean c-l" \
  "max c-l" "mean net" "max net" "net>0.05" "worst"]
foreach share_row $share_rows {
  line [format "  %-12s %6d %10d %6d %9.1f %9.3f %9.3f %9.3f %9.3f %9d %9.3f" {*}$share_row]
}
line [format "  %d scan pins: %d hops timed, %d from scan_in, %d without a timed hold path" \
  [llength $scan_pins] [dict size $hops] $scan_in_ends $untimed_hops]
line ""

line "Five worst scan hops (ns)"
line [format "  %-44s %-52s %7s %7s %7s %7s %7s  %-11s %5s" start end slack launch capture c-l net share cells]
foreach item $worst_hops {
  set hop [dict get $hops [lindex $item 0]]
  set times [lmap field {slack launch capture skew net_skew} { fixed [dict get $hop $field] 3 - }]
  line [format "  %-44s %-52s %7s %7s %7s %7s %7s  %-11s %5d" [dict get $hop start] [lindex $item 0] {*}$times \
    [dict get $hop share] [dict get $hop count]]
}

set out [open $summary_file w]
puts $out [join $summary \n]
close $out

# ---------------------------------------------------------------- log
set class_counts [dict create]
dict for {name class} $cell_class { dict incr class_counts $class }
foreach class $class_order {
  if {[dict exists $class_counts $class]} {
    puts [format "HOLD class %-22s %5d" $class [dict get $class_counts $class]]
  }
}
foreach stage $stage_order {
  if {[dict exists $by_stage [list all $stage]]} {
    puts [format "HOLD stage %-22s %5d %10.1f um2" $stage [dict get $by_stage [list all $stage]] \
      [dict get $by_stage_area [list all $stage]]]
  }
}

# Endpoints whose path carries the most hold delay.
set by_end [dict create]
foreach record $records {
  set end [dict get $record end]
  if {![dict exists $by_end $end] || [dict get $by_end $end on_path] < [dict get $record on_path]} {
    dict set by_end $end $record
  }
}
set ranked [lsort -real -decreasing -index 1 [lmap {end record} $by_end { list $end [dict get $record on_path] }]]
foreach item [lrange $ranked 0 9] {
  set record [dict get $by_end [lindex $item 0]]
  puts [format "HOLD end %-58s %6.3f ns in %d cells from %-40s slack %.4f launch %s capture %.4f (%s)" \
    [lindex $item 0] [dict get $record on_path] [llength [dict get $record cells]] [dict get $record start] \
    [dict get $record slack] [fixed [dict get $record launch] 4 -] \
    [dict get $record capture] [dict get $record class]]
}
foreach share_row $share_rows {
  puts [format "HOLD hops %-12s %5d hops, %4d with cells, %5d cells, net capture - launch mean %.3f max %.3f ns" \
    {*}[lrange $share_row 0 3] {*}[lrange $share_row 7 8]]
}
foreach class $class_order {
  if {![dict exists $by_class [list $class paths]]} continue
  set figures [lmap field {given needed spare} { dict get $by_class [list $class $field] }]
  puts [format "HOLD surplus %-22s given %8.3f needed %8.3f ns, %4d spare cells" $class {*}$figures]
}

# ---------------------------------------------------------------- port registers
# Registers on the paths of the event inputs, their clock arrival against
# the mean of every port register and of every register of clk.
proc middle {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  return [expr {($early + $late) / 2.0}]
}
set port_pins [dict create]
set event_pins [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cmd_clk rst_n cmd_rst_n scan_en test_mode}} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint
  }
  set found {}
  foreach path $paths {
    set clock [get_property $path [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]
    if {$clock eq "" || [get_full_name $clock] ne "clk"} continue
    lappend found [get_property $path $side]
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property [get_lib_cells -of_objects $inst] name]]} continue
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
      if {[string match ev_data* $name]} { dict set event_pins [get_full_name $clock_pin] $clock_pin }
    }
  }
}
proc mean_of {pins} {
  set values {}
  foreach pin $pins { set time [middle $pin]; if {$time ne ""} { lappend values $time } }
  if {![llength $values]} { return [list 0 0 0 0] }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
  lappend register_pins $pin
}
foreach {label pins} [list "every clk register" $register_pins "port registers" [dict values $port_pins] \
                         "ev_data registers" [dict values $event_pins]] {
  lassign [mean_of $pins] count mean low high
  puts [format "HOLD arrival %-18s %5d mean %.3f from %.3f to %.3f ns" $label $count $mean $low $high]
}
puts "HOLD written $::env(HOLD_OUT) $table_file $hops_file $summary_file"
puts "HOLD done in [expr {[clock seconds] - $started}] s"
