# ============================================================================
# scan_replace.tcl  Scan flops in place of the functional flops
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs
# with the floorplan. The chains are stitched after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} { incr plain }
  if {$master eq "sg13g2_sdfrbpq_1"} { incr scan }
}
utl::info FLW 910 "$scan scan flops, $plain functional flops left"
if {$plain > 0} {
  utl::error FLW 911 "$plain flops have no scan twin"
}
