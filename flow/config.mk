# ============================================================================
# config.mk  OpenROAD-flow-scripts settings of the tbs block
# ============================================================================

export DESIGN_NAME     = tbs
export DESIGN_NICKNAME = tbs
export PLATFORM        = ihp-sg13g2

TBS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(TBS_ROOT)/flow
DESIGN_JSON ?= $(TBS_ROOT)/design.json

# ---------------------------------------------------------------- libraries
# The Liberty files are named in flow/libs.mk, which the checks and the
# hand-off views read too.
include $(FLOW_DIR)/libs.mk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = $(TBS_MACROS)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(TBS_SRAM_LIBS_SLOW)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(TBS_CELL_LIB_SLOW) $(TBS_SRAM_LIBS_SLOW)
export FAST_LIB_FILES = $(TBS_CELL_LIB_FAST) $(TBS_SRAM_LIBS_FAST)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------- constraints
# The flow leaves scan_en and test_mode free, so that the shift paths get
# hold repair as well. Sign-off holds them per mode.
export SDC_FILE           = $(TBS_ROOT)/constraints/tbs.sdc
export TBS_SDC            = $(TBS_ROOT)/constraints/tbs.sdc
export SDC_TEST_PINS_FREE = 1

# ---------------------------------------------------------------- synthesis
export VERILOG_FILES          = $(addprefix $(TBS_ROOT)/,$(shell $(PYTHON_EXE) -c \
                                  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                                  $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Flops map to the reset-only flop, whose scan twin is sg13g2_sdfrbpq_1.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
                        sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2

# ---------------------------------------------------------------- floorplan
# The outline at RTL freeze (doc/plan.rst, section 8): 52% utilization
# without the keep-out at 1.6:1 from the cell area of route 4, on the site
# and row grid (5,292 sites of 0.48 um, 420 rows of 3.78 um).
export DIE_AREA           = 0 0 2560.32 1610.28
export CORE_AREA          = 10.08 11.34 2550.24 1598.94
export KEEPOUT_UM         = 200
export MACRO_HALO_UM      = 20
export REMOVE_ABC_BUFFERS = 1

# Pins are placed with the floorplan, which makes the flow's own pin step
# keep them. The pad files that the kit's settings add for a footprint
# script are not wanted in a block.
export FOOTPRINT_TCL         = $(FLOW_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement took the placed slack from -4.33 to -0.65 ns,
# mainly by keeping the merge logic beside the lane FIFOs.
export GPL_TIMING_DRIVEN      = 1
export SCAN_CHAINS            = 8
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/global_connect.tcl

# Detailed routing lengthened long nets by up to three times over their
# global route in the first layout, and sign-off's extraction reads about
# 0.9 ns slower than the flow's, so repair keeps margins.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ---------------------------------------------------------------- clock tree
# CTS_ARGS replaces the flow's own tree settings. Liberty's fanout limit of 8
# holds on clock nets too. Left to itself the tree builder took
# sg13g2_buf_16 for every buffer, 17 fF of input each, and put its latency
# balancing buffers on the ungated tree; release 1.0's clock network was
# 18.6 mW of 34.9 mW at full load (runs/clock-power-1.rst). Here the tree
# takes sg13g2_buf_4 and sg13g2_buf_8, repeaters every 300 um, and no dummy
# loads. Its own latency balancing is off: in release 1.1 it put chains of
# up to 23 sg13g2_buf_8 above the branch gates and the ungated registers,
# which ran in every cycle and lifted every sink to 3.8 ns or more
# (runs/latency-1.rst). The balancing below does that work with delay cells.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 300 -dont_use_dummy_load \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -no_insertion_delay
# The tree and global-route stages repair hold only where it fails: their
# arrivals change with the balancing that follows, and on release 1.2 the
# census found 548 of their 1,321 hold cells spare at sign-off
# (runs/hold-1.rst). The last-fix stage repairs to the target.
export HOLD_SLACK_MARGIN      = 0.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# After the tree, clock nets are split to 8 loads and to a span of 250 um
# (flow/clock_split.tcl), behind the tree's own leaf buffer.
export TBS_CLOCK_SPAN_UM      = 250
export TBS_CLOCK_BUFFER       = sg13g2_buf_8

# Latency is then balanced below the clock gates (flow/clock_balance.tcl):
# a subtree whose latest sink is 0.1 ns or more ahead of the clock's latest
# gets one stage a round, and a stage that overshoots by 0.05 ns comes out.
# The registers of a net that drives buffers as well are balanced apart
# from them.
export TBS_BALANCE_DRIVER     = sg13g2_buf_4
export TBS_BALANCE_LONG_DRIVER = sg13g2_buf_8
export TBS_BALANCE_LONG_UM    = 200
export TBS_BALANCE_STEP_NS    = 0.1
export TBS_BALANCE_OVER_NS    = 0.05
export TBS_BALANCE_ROUNDS     = 25
export TBS_BALANCE_MIXED      = 1
export TBS_BALANCE_PARASITICS = placement

# Once globally routed, the tree is balanced again on the routes
# (flow/grt_balance.tcl), after rounds that take out stages delaying the
# latest sinks until the latest sink moves by less than 0.01 ns, at most
# twenty. Six rounds left route 14's latest register 0.6 ns above its
# latest path without a stage (runs/route-15.rst).
export TBS_BALANCE_TRIM_ROUNDS = 20
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_balance.tcl

# The scan chains are then ordered again on the balanced tree
# (flow/scan_chains.tcl). Within each 50 um column the registers go by leaf
# clock driver, and a hop whose hold skew at the fast corner, common path
# pessimism removed, exceeds 0.05 ns costs as much as 100 um of scan wire,
# and more as it grows. Groups split at 40 um gaps, five groups are weighed
# at a time, and the local improvement moves registers up to 30 places.
export TBS_SCAN_LATE_NS       = 0.05
export TBS_SCAN_LATE_COST_UM  = 100
export TBS_SCAN_GAP_UM        = 40
export TBS_SCAN_WINDOW        = 5
export TBS_SCAN_REACH         = 30

# Long nets are buffered before timing repair, which leaves a net with one
# load alone (an sg13g2_nand3_1 drove 363 um in release 1.0).
export TBS_MAX_WIRE_UM        = 300

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap cells beside routed Metal1 break the kit's M1.b rule.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
