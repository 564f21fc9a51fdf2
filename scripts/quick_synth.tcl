# ============================================================================
# quick_synth.tcl  Flat development netlist for the own checks
# ============================================================================

# The slow corner's files, as flow/libs.mk names them.
set slow_lib $::env(TBS_CELL_LIB_SLOW)
set macros   {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# ---------------------------------------------------------------- libraries
yosys read_liberty -lib -overwrite $slow_lib
foreach library $::env(TBS_SRAM_LIBS_SLOW) {
  yosys read_liberty -lib -overwrite $library
}

# ---------------------------------------------------------------- sources
set design [open design.json]
set text   [read $design]
close $design
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list
set files [regsub -all {[",]} $file_list " "]

set blackboxes {}
foreach cell [concat $macros sg13g2_slgcp_1] {
  lappend blackboxes --blackboxed-module $cell
}
yosys read_slang --top tbs {*}$blackboxes {*}$files
yosys setattr -unset init

# ---------------------------------------------------------------- generic synthesis
yosys synth -flatten -top tbs
yosys opt -purge

# ---------------------------------------------------------------- mapping
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $slow_lib {*}$dont_use_args
yosys opt
yosys setundef -zero
yosys abc -liberty $slow_lib {*}$dont_use_args
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ---------------------------------------------------------------- output
yosys check -assert -mapped
yosys stat
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(QUICK_NETLIST)
