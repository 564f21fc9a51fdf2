# ============================================================================
# check_utilization.tcl  Cell and macro area over core without keep-out
# ============================================================================

proc fail {message} {
  puts "UTILIZATION FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  fail "missing database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : {(LAYOUT_ODB not set)}}]"
}
if {![info exists ::env(KEEPOUT_UM)] || ![string is double -strict $::env(KEEPOUT_UM)] || $::env(KEEPOUT_UM) <= 0} {
  fail "KEEPOUT_UM is not a positive number"
}
set limit ""
if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
  set limit $::env(UTILIZATION_MAX)
  if {![string is double -strict $limit]} { fail "UTILIZATION_MAX is not a number: $limit" }
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ---------------------------------------------------------------- instance area
# Fill and decap cells are both CORE SPACER in the kit's LEF. Tap and end
# cells are left out too, although the kit has none.
set left_out {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
              ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set area [dict create cells 0.0 macros 0.0 spacers 0.0]
set count [dict create cells 0 macros 0 spacers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set group macros
  } elseif {[$master getType] in $left_out} {
    set group spacers
  } else {
    set group cells
  }
  dict set area $group [expr {[dict get $area $group] + $size}]
  dict incr count $group
}
if {[dict get $count cells] == 0} { fail "no standard cells in the database" }

# ---------------------------------------------------------------- outline
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_area   [expr {$core_width * $core_height}]
set keepout     [expr {$::env(KEEPOUT_UM) * $::env(KEEPOUT_UM)}]
set free_area   [expr {$core_area - $keepout}]
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $free_area}]

puts [format "%-34s %14s %8s" item "area (um2)" count]
puts [format "%-34s %14.1f %8d" "standard cells" [dict get $area cells] [dict get $count cells]]
puts [format "%-34s %14.1f %8d" "macros" [dict get $area macros] [dict get $count macros]]
puts [format "%-34s %14.1f %8d" "fill and decap, not counted" [dict get $area spacers] [dict get $count spacers]]
puts [format "%-34s %14.1f" "core" $core_area]
puts [format "%-34s %14.1f" "keep-out" $keepout]
puts [format "%-34s %14.1f" "core without the keep-out" $free_area]
puts [format "die  %.2f %.2f to %.2f %.2f um, %.2f x %.2f um, aspect %.3f" \
        [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}] \
        $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core %.2f %.2f to %.2f %.2f um, %.2f x %.2f um, aspect %.3f" \
        [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}] \
        $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "FIGURE utilization_percent %.2f" $utilization]

set summary [format "%.2f%% of the core without the keep-out (cells %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
               $utilization [dict get $area cells] [dict get $area macros] $core_width $core_height]
if {$limit ne "" && $utilization > $limit} { fail "$summary, above $limit%" }
puts "UTILIZATION PASS: $summary[expr {$limit eq {} ? {, no limit set} : ", limit $limit%"}]"
