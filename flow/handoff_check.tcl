# ============================================================================
# handoff_check.tcl  Presence and content of the hand-off views
# ============================================================================

if {[llength $argv] != 1} {
  puts "usage: tclsh handoff_check.tcl HANDOFF_DIR"
  exit 2
}
set folder [lindex $argv 0]
set failures 0

proc pass {item} {
  puts "PASS $item"
}

proc fail {item reason} {
  puts "FAIL $item: $reason"
  incr ::failures
}

proc read_text {name} {
  set file [open $::folder/$name r]
  set text [read $file]
  close $file
  return $text
}

# Reads lines up to the first one that matches pattern, at most limit lines.
proc find_line {name pattern {limit 200000}} {
  set file [open $::folder/$name r]
  set found ""
  for {set count 0} {$count < $limit && [gets $file line] >= 0} {incr count} {
    if {[regexp -- $pattern $line]} {
      set found $line
      break
    }
  }
  close $file
  return $found
}

# ---------------------------------------------------------------- presence
set corners {slow typ fast}
set modes   {func shift}
set views   {tbs.gds tbs.lef tbs.v tbs_views.txt tbs_power.csv tbs_clocks.csv}
foreach corner $corners {
  lappend views tbs_$corner.lib tbs_$corner.spef
}
foreach mode $modes {
  lappend views tbs_$mode.sdc
}

set present {}
foreach name $views {
  if {![file exists $folder/$name]} {
    fail $name "missing"
  } elseif {[file size $folder/$name] == 0} {
    fail $name "empty"
  } else {
    lappend present $name
  }
}

# ---------------------------------------------------------------- layout
if {"tbs.gds" in $present} {
  set file [open $folder/tbs.gds rb]
  binary scan [read $file 4] H8 header
  close $file
  if {$header eq "00060002"} {
    pass "tbs.gds header"
  } else {
    fail tbs.gds "no GDSII header record"
  }
}

if {"tbs.v" in $present} {
  if {[find_line tbs.v {^\s*module\s+tbs\s*\(}] ne ""} {
    pass "tbs.v module tbs"
  } else {
    fail tbs.v "no module tbs"
  }
}

# ---------------------------------------------------------------- abstract
# Events are on the west edge, the downlink on the east and every other
# signal on the south. Supplies are TopMetal1 straps and TopMetal2 is free.
proc expected_edge {pin} {
  if {[string match ev_* $pin]} { return west }
  if {[string match dl_* $pin]} { return east }
  return south
}

proc pin_edge {box width height} {
  lassign $box x0 y0 x1 y1
  if {$x0 == 0}       { return west }
  if {$x1 == $width}  { return east }
  if {$y0 == 0}       { return south }
  if {$y1 == $height} { return north }
  return inside
}

if {"tbs.lef" in $present} {
  set width  ""
  set height ""
  set pin    ""
  set use    ""
  set layer  ""
  set in_obs 0
  set pin_boxes   [dict create]
  set pin_use     [dict create]
  set pin_layers  [dict create]
  set obs_boxes   [dict create]
  set macro_found 0
  foreach line [split [read_text tbs.lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      if {$name eq "tbs"} { set macro_found 1 }
      continue
    }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pin_boxes $pin {}
      dict set pin_layers $pin {}
      continue
    }
    if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $pin ne ""} {
      dict set pin_use $pin $use
      continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      continue
    }
    if {[regexp {^\s*END\s*$} $line] && $in_obs} {
      set in_obs 0
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$pin ne ""} { dict lappend pin_layers $pin $layer }
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$in_obs} {
        dict lappend obs_boxes $layer [list $x0 $y0 $x1 $y1]
      } elseif {$pin ne ""} {
        dict lappend pin_boxes $pin [list $x0 $y0 $x1 $y1]
      }
    }
  }

  if {$macro_found} { pass "tbs.lef MACRO tbs" } else { fail tbs.lef "no MACRO tbs" }
  if {$width eq ""} {
    fail tbs.lef "no SIZE"
    set width 0
    set height 0
  }
  if {[dict exists $pin_boxes clk]} { pass "tbs.lef PIN clk" } else { fail tbs.lef "no PIN clk" }

  set edges [dict create west 0 east 0 south 0]
  set wrong 0
  dict for {name boxes} $pin_boxes {
    set use [expr {[dict exists $pin_use $name] ? [dict get $pin_use $name] : "SIGNAL"}]
    if {![llength $boxes]} {
      fail tbs.lef "PIN $name has no shape"
      incr wrong
    } elseif {$use in {POWER GROUND}} {
      if {[lsort -unique [dict get $pin_layers $name]] ne "TopMetal1"} {
        fail tbs.lef "supply $name not on TopMetal1 alone"
        incr wrong
      }
    } else {
      set edge [pin_edge [lindex $boxes 0] $width $height]
      if {$edge ne [expected_edge $name]} {
        fail tbs.lef "PIN $name on the $edge edge, not the [expected_edge $name]"
        incr wrong
      } else {
        dict incr edges $edge
      }
    }
  }
  if {!$wrong} {
    pass "tbs.lef pins by edge: west [dict get $edges west], east [dict get $edges east], south [dict get $edges south]"
  }

  set layers [lsort [dict keys $obs_boxes]]
  if {"TopMetal2" in $layers} {
    fail tbs.lef "obstruction on TopMetal2"
  }
  set missing {}
  foreach expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$expected ni $layers} { lappend missing $expected }
  }
  if {[llength $missing]} {
    fail tbs.lef "no obstruction on [join $missing {, }]"
  } elseif {"TopMetal2" ni $layers} {
    pass "tbs.lef obstructions on [join $layers {, }]"
  }

  # The monitor keep-out reaches the north-east corner of the outline.
  set covered {}
  dict for {layer boxes} $obs_boxes {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x [expr {$width - 0.5}]
      set y [expr {$height - 0.5}]
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        lappend covered $layer
      }
    }
  }
  if {[llength $covered]} {
    fail tbs.lef "keep-out corner obstructed on [join [lsort -unique $covered] {, }]"
  } else {
    pass "tbs.lef keep-out corner free"
  }
}

# ---------------------------------------------------------------- timing models
#   corner  voltage  temperature
set conditions {
    slow    1.08     125
    typ     1.20     25
    fast    1.32     -40
}

# Clock to dl_valid, the first entry of its rising table.
proc clock_to_output {text} {
  set start [string first {pin("dl_valid")} $text]
  if {$start < 0} {
    return ""
  }
  set end  [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {related_pin\s*:\s*"clk"} $body]} {
    return ""
  }
  set table {cell_rise\([^)]*\)\s*\{\s*(?:index_1\([^)]*\)\s*;\s*)?values\(\"([-0-9.eE]+)}
  if {![regexp $table $body -> value]} {
    return ""
  }
  return $value
}

set delays [dict create]
foreach {corner voltage temperature} $conditions {
  set name tbs_$corner.lib
  if {$name ni $present} continue
  set text [read_text $name]
  set good 1
  if {![regexp {cell\s*\(\s*"?tbs"?\s*\)} $text]} {
    fail $name "no cell (tbs)"
    set good 0
  }
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)} $text]} {
    fail $name "no pin clk"
    set good 0
  }
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal] || $nominal != $voltage} {
    fail $name "nominal voltage is not $voltage V"
    set good 0
  }
  if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal] || $nominal != $temperature} {
    fail $name "nominal temperature is not $temperature C"
    set good 0
  }
  set delay [clock_to_output $text]
  if {$delay eq ""} {
    fail $name "no arc from clk to dl_valid"
    set good 0
  } else {
    dict set delays $corner $delay
  }
  if {$good} {
    pass "$name cell tbs at $voltage V, $temperature C, clk to dl_valid $delay ns"
  }
}

# A view written with several corners loaded takes the slow delays, so each
# corner must be faster than the one before it.
foreach {slower faster} {slow typ typ fast} {
  if {![dict exists $delays $slower] || ![dict exists $delays $faster]} continue
  if {[dict get $delays $faster] < [dict get $delays $slower]} {
    pass "tbs_$faster.lib faster than tbs_$slower.lib"
  } else {
    fail tbs_$faster.lib "clk to dl_valid not faster than in tbs_$slower.lib"
  }
}

# ---------------------------------------------------------------- parasitics
# The first net with any capacitance orders the corners, which are 1.12 and
# 0.88 times the nominal extraction.
proc first_loaded_net {name} {
  set file [open $::folder/$name r]
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)\s+([-0-9.eE]+)} $line -> net capacitance] && $capacitance > 0} {
      set found [list $net $capacitance]
      break
    }
  }
  close $file
  return $found
}

set capacitances [dict create]
foreach corner $corners {
  set name tbs_$corner.spef
  if {$name ni $present} continue
  if {[find_line $name {^\*DESIGN\s+"tbs"} 20] eq ""} {
    fail $name "no *DESIGN \"tbs\" header"
    continue
  }
  set net [first_loaded_net $name]
  if {![llength $net]} {
    fail $name "no net with capacitance"
    continue
  }
  dict set capacitances $corner $net
  pass "$name header and nets"
}
foreach {larger smaller} {slow typ typ fast} {
  if {![dict exists $capacitances $larger] || ![dict exists $capacitances $smaller]} continue
  lassign [dict get $capacitances $larger] larger_net larger_value
  lassign [dict get $capacitances $smaller] smaller_net smaller_value
  if {$larger_net ne $smaller_net} {
    fail tbs_$smaller.spef "first net $smaller_net differs from $larger_net in tbs_$larger.spef"
  } elseif {$smaller_value < $larger_value} {
    pass "tbs_$smaller.spef below tbs_$larger.spef on net $smaller_net ($smaller_value against $larger_value pF)"
  } else {
    fail tbs_$smaller.spef "net $smaller_net not below its capacitance in tbs_$larger.spef"
  }
}

# ---------------------------------------------------------------- constraints
#   mode   clk period  test pins
set mode_settings {
    func   8.695       0
    shift  40          1
}
foreach {mode period level} $mode_settings {
  set name tbs_$mode.sdc
  if {$name ni $present} continue
  set text [read_text $name]
  set good 1
  if {![regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $text -> found] || $found != $period} {
    fail $name "no clock clk of $period ns"
    set good 0
  }
  foreach port {scan_en test_mode} {
    if {![regexp "set_case_analysis\\s+$level\\s+\\\[get_ports\\s+\\{$port\\}\\\]" $text]} {
      fail $name "$port not held at $level"
      set good 0
    }
  }
  if {![regexp {set_propagated_clock} $text]} {
    fail $name "clocks not propagated"
    set good 0
  }
  if {$good} {
    pass "$name clk $period ns, scan_en and test_mode at $level"
  }
}

# ---------------------------------------------------------------- figures
# The figure files are comma-separated tables under one comment line, with
# a blank line between two tables.
proc read_tables {name} {
  set tables {}
  set table {}
  foreach line [split [read_text $name] \n] {
    if {[string match "#*" $line]} continue
    if {[string trim $line] eq ""} {
      if {[llength $table]} { lappend tables $table }
      set table {}
      continue
    }
    lappend table [split $line ,]
  }
  if {[llength $table]} { lappend tables $table }
  return $tables
}

# The first line names the generator, the commit of the checkout it ran in
# and its sources by their paths in that checkout.
proc check_header {name} {
  set file [open $::folder/$name r]
  gets $file line
  close $file
  if {![string match "# $name  Generated by *" $line]} {
    fail $name "no generator line"
    return 0
  }
  set good 1
  if {![regexp { at commit ([0-9a-f]{12}(-dirty)?) } $line -> commit]} {
    fail $name "header names no commit"
    set good 0
  }
  if {[regexp {[\s(,=]([/~][^\s()]*[^\s(),])} $line -> path]} {
    fail $name "header holds the absolute path $path"
    set good 0
  }
  if {[regexp {[\s(,=/](\.\.(/[^\s,()]*)?)(?=[\s,()]|$)} $line -> path]} {
    fail $name "header names $path, outside the checkout"
    set good 0
  }
  if {$good} {
    pass "$name header at commit $commit, paths in the checkout"
  }
  return $good
}

# Half a unit of the last printed digit.
proc rounding {value} {
  set decimals [expr {[string first . $value] < 0 ? 0 : [string length $value] - [string first . $value] - 1}]
  return [expr {0.5 * pow(10, -$decimals)}]
}

# Returns the rows of a table as dicts under the key of their first key_size
# fields, or an empty dict after a failure. Every column must be filled and
# the numeric ones must hold numbers.
proc table_rows {name table columns key_size keys numeric} {
  set header [lindex $table 0]
  if {[join $header ,] ne [join $columns ,]} {
    set missing [lmap column $columns {expr {$column in $header ? [continue] : $column}}]
    set extra   [lmap column $header {expr {$column in $columns ? [continue] : $column}}]
    if {[llength $missing] || [llength $extra]} {
      fail $name "[lindex $columns 0] table lacks columns {$missing} and has others {$extra}"
    } else {
      fail $name "[lindex $columns 0] table has its columns out of order"
    }
    return {}
  }
  set rows [dict create]
  set good 1
  foreach fields [lrange $table 1 end] {
    set key [lrange $fields 0 [expr {$key_size - 1}]]
    if {[llength $fields] != [llength $columns]} {
      fail $name "row $key has [llength $fields] fields, not [llength $columns]"
      set good 0
      continue
    }
    set row [dict create]
    foreach column $columns value $fields {
      if {[string trim $value] eq ""} {
        fail $name "$key has no $column"
        set good 0
      } elseif {$column in $numeric && ![string is double -strict $value]} {
        fail $name "$key $column is not a number: $value"
        set good 0
      }
      dict set row $column $value
    }
    dict set rows $key $row
  }
  foreach key $keys {
    if {![dict exists $rows $key]} {
      fail $name "no row $key"
      set good 0
    }
  }
  return [expr {$good ? $rows : {}}]
}

set load_columns {load clock_mw sequential_mw combinational_mw macro_mw leakage_mw total_mw corner supply_v
                  clk_mhz cmd_clk_mhz bench_run window_start_ns window_end_ns sram_liberty}
set load_parts   {clock_mw sequential_mw combinational_mw macro_mw leakage_mw}
set rail_columns {rail current_ma ir_drop_mv ir_drop_pct average_drop_mv limit_pct chip_share_pct
                  worst_instance worst_x_um worst_y_um power_mw corner supply_v bench_run duration_ns}

if {"tbs_power.csv" in $present} {
  set name tbs_power.csv
  set tables [read_tables $name]
  check_header $name
  if {[llength $tables] != 2} {
    fail $name "[llength $tables] tables, not the loads and the rails"
  } else {
    lassign $tables load_table rail_table
    set numeric [concat $load_parts {total_mw supply_v clk_mhz cmd_clk_mhz window_start_ns window_end_ns}]
    set loads [table_rows $name $load_table $load_columns 1 {idle partial full} $numeric]
    set good [expr {[dict size $loads] > 0}]
    dict for {load row} $loads {
      set sum 0.0
      set tolerance [rounding [dict get $row total_mw]]
      foreach column $load_parts {
        set value [dict get $row $column]
        if {$value < 0} {
          fail $name "$load $column is negative"
          set good 0
        }
        set sum [expr {$sum + $value}]
        set tolerance [expr {$tolerance + [rounding $value]}]
      }
      if {abs($sum - [dict get $row total_mw]) > $tolerance} {
        fail $name "$load total [dict get $row total_mw] mW is not the sum [format %.4f $sum] mW"
        set good 0
      }
    }
    if {$good} {
      lassign [lmap load {idle partial full} {dict get $loads $load total_mw}] idle partial full
      if {$idle < $partial && $partial < $full} {
        pass "$name loads: idle $idle, partial $partial, full $full mW, each the sum of its parts"
      } else {
        fail $name "totals not rising from idle to partial to full load ($idle, $partial, $full mW)"
      }
    }

    set numeric {current_ma ir_drop_mv ir_drop_pct average_drop_mv limit_pct chip_share_pct worst_x_um
                 worst_y_um power_mw supply_v duration_ns}
    set rails [table_rows $name $rail_table $rail_columns 1 {VDD VSS} $numeric]
    set good [expr {[dict size $rails] > 0}]
    dict for {rail row} $rails {
      if {[dict get $row current_ma] <= 0} {
        fail $name "$rail current is not positive"
        set good 0
      }
      if {[dict get $row ir_drop_pct] > [dict get $row limit_pct]} {
        fail $name "$rail drop [dict get $row ir_drop_pct]% above [dict get $row limit_pct]%"
        set good 0
      }
    }
    if {$good} {
      pass "$name rails: [join [lmap rail {VDD VSS} {format "%s %s mA, %s mV" $rail \
        [dict get $rails $rail current_ma] [dict get $rails $rail ir_drop_mv]}] {; }]"
    }
  }
}

set clock_columns {clock corner registers mean_ns earliest_ns earliest_register latest_ns latest_register
                   port_registers port_mean_ns port_skew_ns port_skew_limit_ns port_skew_register parasitics}

if {"tbs_clocks.csv" in $present} {
  set name tbs_clocks.csv
  set tables [read_tables $name]
  check_header $name
  if {[llength $tables] != 1} {
    fail $name "[llength $tables] tables, not one"
  } else {
    set keys {}
    foreach clock {clk cmd_clk} {
      foreach corner $corners { lappend keys [list $clock $corner] }
    }
    set numeric {registers mean_ns earliest_ns latest_ns port_registers port_mean_ns port_skew_ns
                 port_skew_limit_ns}
    set clocks [table_rows $name [lindex $tables 0] $clock_columns 2 $keys $numeric]
    set good [expr {[dict size $clocks] > 0}]
    dict for {key row} $clocks {
      lassign [lmap column {earliest_ns mean_ns latest_ns port_skew_ns port_skew_limit_ns} {dict get $row $column}] \
        earliest mean latest skew limit
      if {!($earliest <= $mean && $mean <= $latest)} {
        fail $name "$key mean $mean ns not between $earliest and $latest ns"
        set good 0
      }
      if {$skew > $limit} {
        fail $name "$key port skew $skew ns above $limit ns"
        set good 0
      }
    }
    if {$good} {
      foreach clock {clk cmd_clk} {
        set means [lmap corner $corners {dict get $clocks [list $clock $corner] mean_ns}]
        if {[lindex $means 0] > [lindex $means 1] && [lindex $means 1] > [lindex $means 2]} {
          pass "$name $clock mean insertion [join $means { > }] ns from slow to fast"
        } else {
          fail $name "$clock mean insertion does not fall from slow to fast ([join $means {, }] ns)"
        }
      }
    }
  }
}

# ---------------------------------------------------------------- index
# One line a view with its SHA-256 digest, then the cell Liberty of each
# corner that the views were written from, which must be the file that
# flow/libs.mk names.
if {"tbs_views.txt" in $present} {
  set name tbs_views.txt
  set good [check_header $name]
  set listed {}
  set libraries [dict create]
  foreach line [lrange [split [read_text $name] \n] 1 end] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^(\S+)\s+cells\s+(\S+)\s+(\S+)\s+([0-9a-f]{64})$} $line -> file corner revision digest]} {
      dict set libraries $corner [list $file $revision $digest]
    } elseif {[regexp {^(\S+)\s+.*\s([0-9a-f]{64})$} $line -> view digest]} {
      lappend listed $view
    } else {
      fail $name "unparsed line: $line"
      set good 0
    }
  }
  foreach view $views {
    if {$view ne $name && $view ni $listed} {
      fail $name "$view not listed"
      set good 0
    }
  }
  package require sha256
  foreach corner $corners {
    set key TBS_CELL_LIB_[string toupper $corner]
    if {![info exists ::env($key)] || ![file readable $::env($key)]} {
      fail $name "$key names no readable file"
      set good 0
    } elseif {![dict exists $libraries $corner]} {
      fail $name "no $corner cell Liberty listed"
      set good 0
    } else {
      lassign [dict get $libraries $corner] file revision digest
      if {$file ne [file tail $::env($key)]} {
        fail $name "$corner cell Liberty $file is not [file tail $::env($key)]"
        set good 0
      } elseif {$digest ne [::sha2::sha256 -hex -filename $::env($key)]} {
        fail $name "$corner cell Liberty digest differs from $::env($key)"
        set good 0
      }
    }
  }
  if {$good} {
    pass "$name lists [llength $listed] views and the cell Liberty of [dict size $libraries] corners"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "CHECK handoff $folder: $failures failed"
  exit 1
}
puts "CHECK handoff $folder: all views present and complete"
