# ============================================================================
# tbs.sdc  Timing constraints of the tbs block in func and shift
# ============================================================================

# ---------------------------------------------------------------- mode
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "tbs.sdc: mode must be func or shift, not $timing_mode"
}

# ---------------------------------------------------------------- clocks
# Uncertainty is 3% of each period for setup, rounded up to the picosecond.
if {$timing_mode eq "func"} {
  set clk_period      8.695
  set clk_setup       0.261
  set cmd_clk_period  20.0
  set cmd_clk_setup   0.6
} else {
  set clk_period      40.0
  set clk_setup       1.2
  set cmd_clk_period  40.0
  set cmd_clk_setup   1.2
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cmd_clk -period $cmd_clk_period [get_ports cmd_clk]

set_clock_uncertainty -setup $clk_setup     [get_clocks clk]
set_clock_uncertainty -setup $cmd_clk_setup [get_clocks cmd_clk]
set_clock_uncertainty -hold  0.05           [get_clocks {clk cmd_clk}]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- test pins
# scan_en and test_mode are static in each mode, low in func and high in
# shift. The flow sets SDC_TEST_PINS_FREE to leave them free, so that it
# times and repairs the shift paths beside the functional ones.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
  set test_level [expr {$timing_mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {dl_valid dl_data[*]}]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the port registers. In shift
# every port has a quarter of the period.
source /opt/signoff/sdc.tcl
set core_clock    [at_mean_arrival clk]
set command_clock [at_mean_arrival cmd_clk]

if {$timing_mode eq "func"} {
  set event_budget    3.5
  set downlink_budget 4.3
  set command_budget  9.0
} else {
  set event_budget    [expr {0.25 * $clk_period}]
  set downlink_budget [expr {0.25 * $clk_period}]
  set command_budget  [expr {0.25 * $cmd_clk_period}]
}
set core_test_budget    [expr {0.25 * $clk_period}]
set command_test_budget [expr {0.25 * $cmd_clk_period}]

# events, west edge
set_input_delay  {*}$core_clock -max $event_budget [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay  {*}$core_clock -min 0.0           [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$core_clock -max $event_budget [get_ports {ev_ready[*]}]
set_output_delay {*}$core_clock -min 0.0           [get_ports {ev_ready[*]}]

# downlink, east edge
set_input_delay  {*}$core_clock -max $downlink_budget [get_ports dl_ready]
set_input_delay  {*}$core_clock -min 0.0              [get_ports dl_ready]
set_output_delay {*}$core_clock -max $downlink_budget [get_ports {dl_valid dl_data[*]}]
set_output_delay {*}$core_clock -min 0.0              [get_ports {dl_valid dl_data[*]}]

# command stream, south edge
set_input_delay  {*}$command_clock -max $command_budget [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$command_clock -min 0.0             [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$command_clock -max $command_budget [get_ports cmd_ready]
set_output_delay {*}$command_clock -min 0.0             [get_ports cmd_ready]

# test ports; chain 7 runs on cmd_clk
set core_test_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock    -max $core_test_budget    $core_test_inputs
set_input_delay  {*}$core_clock    -min 0.0                  $core_test_inputs
set_output_delay {*}$core_clock    -max $core_test_budget    $core_test_outputs
set_output_delay {*}$core_clock    -min 0.0                  $core_test_outputs
set_input_delay  {*}$command_clock -max $command_test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$command_clock -min 0.0                  [get_ports {scan_in[7]}]
set_output_delay {*}$command_clock -max $command_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$command_clock -min 0.0                  [get_ports {scan_out[7]}]

set_input_delay  {*}$core_clock    -max $core_test_budget    [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock    -min 0.0                  [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------- asynchronous resets
# rst_n and cmd_rst_n are asserted asynchronously and released through the
# reset synchronizers. They have no input delay, and their paths get a bound
# of one core period instead of a recovery check against either clock.
# The bound ends at the registers' reset pins, because without -to every
# other pin on the reset nets becomes an endpoint too, such as the input of
# an antenna diode that global routing adds.
set crossing_bound 8.695
set reset_ports [get_ports {rst_n cmd_rst_n}]
set reset_pins  [all_registers -async_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_pins
# The synchronizers resolve the release, so the resets have no hold check.
set_false_path -hold -from $reset_ports -to $reset_pins

# ---------------------------------------------------------------- command FIFO crossing
# Synthesis merges the top bit of each Gray pointer with the binary count,
# so the crossings are named by the synchronizers they end at.
set write_sync [get_pins u_cmd_cdc.u_write_pointer_sync.*/D]
set read_sync  [get_pins {u_cmd_cdc.u_read_pointer_sync.*/D u_cmd_cdc.u_read_running_sync.*/D}]
set fifo_words [get_pins u_cmd_cdc.entry_storage*stored*/CLK]

# The Gray write pointer crosses from cmd_clk into its synchronizer on clk.
# Its bits must arrive within one core period of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cmd_clk] -to $write_sync
# The synchronizer resolves metastability, so the crossing has no hold check.
set_false_path -hold -from [get_clocks cmd_clk] -to $write_sync

# The Gray read pointer and the read side's running flag cross back into
# their synchronizers on cmd_clk, within one core period of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_sync
# The synchronizers resolve metastability, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to $read_sync

# The FIFO words are written on cmd_clk and read on clk only after the write
# pointer has passed the synchronizer, two core cycles later.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
# A word is stable while it is read, so it has no hold check on clk.
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# ---------------------------------------------------------------- free test pins
# With scan_en and test_mode free, their paths reach registers of both
# clocks, whose periods have no common multiple that the timer finds. The
# flow bounds them by one core period instead and leaves their hold to the
# modes, where they are constant.
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
  set test_ports [get_ports {scan_en test_mode}]
  set_max_delay $crossing_bound -from $test_ports
  # Constant in every sign-off mode, so no hold check is needed.
  set_false_path -hold -from $test_ports
}
