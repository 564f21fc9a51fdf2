# ============================================================================
# check_placed.tcl  Constraints, macro legality and supplies of a placed block
# ============================================================================
# Run through the flow's 'run' target, with CHECK_ODB, CHECK_MODE (flow, func
# or shift) and CHECK_SDC set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures 0
proc report {ok name detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} { incr failures }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set check_mode $::env(CHECK_MODE)

# ---------------------------------------------------------------- constraints
# Every object query of the SDC is watched, so a name that matches nothing
# fails the check.
if {$check_mode ne "flow"} {
  unset -nocomplain ::env(SDC_TEST_PINS_FREE)
  set ::env(SIGNOFF_MODE) $check_mode
}

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ::watched_$command $command
}
report [expr {[llength $unmatched] == 0}] "sdc names $check_mode" \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 3]"

with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_text [string trim $setup_text]
report [expr {$setup_text eq ""}] "check_setup $check_mode" \
  [expr {$setup_text eq "" ? "clean" : [join [lrange [split $setup_text "\n"] 0 5] " | "]}]

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend illegal "$name outside the core" }
  lassign [$inst getOrigin] x y
  if {$x % 5 != 0 || $y % 5 != 0} { lappend illegal "$name off the 5 nm grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $illegal] == 0}] "macros" \
  "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 3]"

set failed [catch {check_placement} message]
report [expr {!$failed}] "placement" [expr {$failed ? "check_placement: $message" : "check_placement is clean"}]

# ---------------------------------------------------------------- supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $floating] == 0}] "supply pins" \
  "[llength $floating] supply pins on no supply net [lrange $floating 0 3]"

foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  report [expr {!$failed && $message == 1}] "grid $net" [expr {$failed ? $message : "connected"}]
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"
