# ============================================================================
# flow.mk  Implementation targets of the tbs block
# ============================================================================

# OpenROAD's detailed placement gave a different database when the checkout
# path had another length (2,632 against 2,633 cells mirrored from the same
# input), so every stage runs through a link of fixed length in /tmp, and
# PWD names the link.
FLOW_CHECKOUT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_LINK     := /tmp/tbs-flow-$(shell printf '%s' '$(FLOW_CHECKOUT)' | sha256sum | cut -c1-12)
FLOW_LINKED   := $(shell ln -sfn $(FLOW_CHECKOUT) $(FLOW_LINK) && readlink $(FLOW_LINK))
$(if $(filter $(FLOW_CHECKOUT),$(FLOW_LINKED)),,$(error flow.mk: could not link $(FLOW_LINK) to $(FLOW_CHECKOUT)))

FLOW_ROOT    := $(FLOW_LINK)
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
FLOW_WORK    := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tbs/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/tbs/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tbs/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
DESIGN_JSON  ?= $(FLOW_ROOT)/design.json

ORFS = env -u OLDPWD PWD=$(FLOW_ROOT) $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DESIGN_JSON=$(DESIGN_JSON)

RTL_FILES = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON_EXE) -c \
              'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/libs.mk
FLOORPLAN_INPUTS = $(FLOW_ROOT)/constraints/tbs.sdc \
                   $(addprefix $(FLOW_ROOT)/flow/,config.mk floorplan.tcl tracks.tcl fastroute.tcl \
                     scan_replace.tcl macros.tcl pdn.tcl)
PLACE_INPUTS     = $(addprefix $(FLOW_ROOT)/flow/,config.mk scan_stitch.tcl scan_chains.tcl global_connect.tcl)
CTS_INPUTS       = $(FLOW_ROOT)/constraints/tbs.sdc $(addprefix $(FLOW_ROOT)/flow/,config.mk post_cts.tcl clock_split.tcl \
                     clock_balance.tcl scan_chains.tcl)
ROUTE_INPUTS     = $(addprefix $(FLOW_ROOT)/flow/,config.mk fastroute.tcl grt_balance.tcl clock_balance.tcl clock_rules.tcl \
                     clock_layers.tcl)
FINAL_INPUTS     = $(FLOW_ROOT)/constraints/tbs.sdc $(addprefix $(FLOW_ROOT)/flow/,config.mk eco.tcl extract.tcl upsize.tcl \
                     clock_rules.tcl clock_layers.tcl)

# ---------------------------------------------------------------- content stamps
# A stage runs again when the hash of its inputs, chained with the previous
# stage's hash, differs from the one stamped after its last good run. File
# dates are not used, because every checkout lays the files anew.
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@sums=$$(sha256sum $(3)) || { echo "$(1): an input is missing"; exit 1; }; \
	new=$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2).hash,/dev/null); echo "$$sums" | cut -c1-64; } \
	         | sha256sum | cut -c1-64 ); \
	old=$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null || true); \
	if [ "$$new" = "$$old" ] && [ -f $(FLOW_RESULTS)/$(4) ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  $(5) && echo $$new > $(FLOW_STAMPS)/$(1).hash || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_STAMPS)/times.txt; \
	fi
endef

# ---------------------------------------------------------------- stages
.PHONY: synth floorplan place cts route final eco

synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# scan_replace makes new instances, which drops the pins that the exceptions
# name, so the stages after it read the constraints afresh from the source.
# Synthesis needs only the period, which config.mk gives, so the constraints
# are an input of the floorplan and not of synthesis.
FLOORPLAN_STEPS = cp $(FLOW_ROOT)/constraints/tbs.sdc $(FLOW_RESULTS)/1_synth.sdc && \
                  $(ORFS) do-2_1_floorplan && \
                  cp $(FLOW_ROOT)/constraints/tbs.sdc $(FLOW_RESULTS)/2_1_floorplan.sdc && \
                  $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
                    do-2_floorplan do-2_floorplan.sdc

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,$(FLOORPLAN_STEPS))

place: floorplan
	$(call run_stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,$(ORFS) do-place)

cts: place
	$(call run_stage,cts,place,$(CTS_INPUTS),4_cts.odb,$(ORFS) do-cts)

# Clock nets are held to the upper layers from global routing on
# (flow/clock_layers.tcl), and the final stages route them there again.
ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/clock_layers.tcl

route: cts
	$(call run_stage,route,cts,$(ROUTE_INPUTS),5_route.odb,$(ORFS) $(ROUTE_SETTINGS) do-route)

# The repair on extracted parasitics runs in the fill step, which otherwise
# only copies the routed database, and writes 6_1_fill.odb in its place.
ECO_SETTINGS = POST_DENSITY_FILL_TCL=$(FLOW_ROOT)/flow/eco.tcl \
               TBS_ECO_SETUP_MARGIN=0.2 TBS_ECO_HOLD_MARGIN=0.05 \
               TBS_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

final: route
	$(call run_stage,final,route,$(FINAL_INPUTS),6_final.gds,$(ORFS) $(ECO_SETTINGS) do-finish do-gds)

# The last fixes run on the final database into a variant of their own,
# whose final report and GDS the flow then writes. Its results are the ones
# that sign-off reads.
ECO_VARIANT = $(FLOW_VARIANT)-eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tbs/$(ECO_VARIANT)
ECO_INPUTS  = $(FLOW_ROOT)/constraints/tbs.sdc $(addprefix $(FLOW_ROOT)/flow/,config.mk eco_routed.tcl extract.tcl upsize.tcl clock_split.tcl port_skew.tcl \
                clock_balance.tcl eco_balance.tcl clock_rules.tcl hold_recover.tcl clock_layers.tcl eco_reading.tcl) $(FLOW_ROOT)/flow/libs.mk
# The stage judges hold at sign-off's 0.088 ns and 0.005 ns of guard. Its
# first repair adds the 0.025 ns that its own route took off in eco-2b, and
# a second pass repairs to 0.10 ns what the reading finds short.
ECO_ROUTED  = TBS_ECO_DIR=$(ECO_RESULTS) TBS_FLOW_DIR=$(FLOW_ROOT)/flow \
              TBS_ECO_SETUP_MARGIN=0.30 TBS_ECO_HOLD_MARGIN=0.12 TBS_ECO_GATE_MARGIN=0.20 TBS_HOLD_RECOVER_GUARD_NS=0.0 TBS_PORT_SKEW_NS=0.35 TBS_ECO_BALANCE_STEP_NS=0.12 TBS_ECO_BALANCE_CUTS=40 \
              TBS_ECO_HOLD_TARGET=0.093 TBS_ECO_RETRY_HOLD_MARGIN=0.10 \
              TBS_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
ECO_STEPS   = rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
              $(ORFS) $(ECO_ROUTED) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco && \
              cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
              cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
              cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/ && \
              $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

eco: final
	$(call run_stage,eco,final,$(ECO_INPUTS),../$(ECO_VARIANT)/6_final.gds,$(ECO_STEPS))

# ---------------------------------------------------------------- checks
# check-placed and check-floorplan hold the placed database to the
# constraints, the floorplan and the scan targets. Each *-bad target runs
# the same check on a spoiled copy and succeeds only if the check fails
# there on the expected items.
PLACED_ODB      ?= $(FLOW_RESULTS)/3_place.odb
CHECK_DIR        = $(FLOW_WORK)/check/$(FLOW_VARIANT)
SIGNOFF_CONFIG  ?= signoff/tbs.toml
SPOILED_ODB      = $(CHECK_DIR)/spoiled.odb
SPOILED_SDC      = $(CHECK_DIR)/spoiled.sdc
OPENROAD_CHECK   = openroad -no_init -threads $(FLOW_CORES) -exit

.PHONY: check-placed check-placed-bad check-floorplan check-floorplan-bad ci-flow

check-placed: place
	@mkdir -p $(CHECK_DIR)
	@for mode in flow func shift; do \
	  CHECK_ODB=$(PLACED_ODB) CHECK_MODE=$$mode CHECK_SDC=$(FLOW_ROOT)/constraints/tbs.sdc \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    > $(CHECK_DIR)/check_placed_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(CHECK_DIR)/check_placed_$$mode.log; \
	  [ $$status -eq 0 ] || { echo "check-placed: $$mode failed, see $(CHECK_DIR)/check_placed_$$mode.log"; exit 1; }; \
	done

check-floorplan: place
	@mkdir -p $(CHECK_DIR)
	@CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(OPENROAD_CHECK) $(FLOW_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/check_floorplan.log \
	  | grep -E '^(PASS|FAIL|CHECK)'

$(SPOILED_ODB): place
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(PLACED_ODB) SPOILED_ODB=$@ $(OPENROAD_CHECK) $(FLOW_ROOT)/flow/spoil_floorplan.tcl \
	  > $(CHECK_DIR)/spoil.log 2>&1
	@grep spoiled: $(CHECK_DIR)/spoil.log

check-floorplan-bad: $(SPOILED_ODB)
	@CHECK_ODB=$(SPOILED_ODB) CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(OPENROAD_CHECK) $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/check_floorplan_bad.log; \
	[ $$status -ne 0 ] \
	  && grep -Eq '^FAIL orientation u_hist_ram[^ ]*1[^ ]*u_macro' $(CHECK_DIR)/check_floorplan_bad.log \
	  && grep -q '^FAIL keep-out cells' $(CHECK_DIR)/check_floorplan_bad.log \
	  && echo "check-floorplan-bad: the check failed on the spoiled copy, as it must"

check-placed-bad: $(SPOILED_ODB)
	@cp $(FLOW_ROOT)/constraints/tbs.sdc $(SPOILED_SDC)
	@echo '# A register that the netlist lacks, so the check must fail.' >> $(SPOILED_SDC)
	@echo 'set_false_path -hold -from [get_pins no_such_register*/CLK]' >> $(SPOILED_SDC)
	@CHECK_ODB=$(SPOILED_ODB) CHECK_MODE=func CHECK_SDC=$(SPOILED_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
	  > $(CHECK_DIR)/check_placed_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|CHECK)' $(CHECK_DIR)/check_placed_bad.log; \
	[ $$status -ne 0 ] \
	  && grep -q '^FAIL sdc names' $(CHECK_DIR)/check_placed_bad.log \
	  && grep -q '^FAIL macros' $(CHECK_DIR)/check_placed_bad.log \
	  && grep -q '^FAIL placement' $(CHECK_DIR)/check_placed_bad.log \
	  && grep -q '^FAIL supply pins' $(CHECK_DIR)/check_placed_bad.log \
	  && echo "check-placed-bad: the check failed on the spoiled copy, as it must"

# ---------------------------------------------------------------- CI
# Synthesis through placement, the project's own checks, then sign-off's
# early run, whose best verdict is SIGNOFF PARTIAL.
ci-flow: check-placed check-floorplan
	@signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) --early $(PLACED_ODB) --out $(FLOW_ROOT)/build/signoff-early \
	  | tee $(CHECK_DIR)/signoff_early.log
	@tail -1 $(CHECK_DIR)/signoff_early.log | grep -q '^SIGNOFF PARTIAL'

# ---------------------------------------------------------------- reports
# Timing of the block after placement, the clock tree and routing, in each
# sign-off mode, failing endpoints by module, and a trial global route for
# congestion before routing.
REPORT_DIR = $(FLOW_WORK)/report/$(FLOW_VARIANT)

.PHONY: report-place report-cts report-final synth-stat

define report_stage
	@mkdir -p $(REPORT_DIR)/$(1)
	@for mode in func shift; do \
	  REPORT_ODB=$(FLOW_RESULTS)/$(2) REPORT_MODE=$$mode REPORT_DIR=$(REPORT_DIR)/$(1) REPORT_TREE=$(3) $(4) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_$(1)_$$mode \
	    > $(REPORT_DIR)/$(1)/report_$$mode.log 2>&1 || exit 1; \
	done
	@head -4 $(REPORT_DIR)/$(1)/func.summary.txt
	@grep -A9 'GRT-0096' $(REPORT_DIR)/$(1)/report_func.log | tail -3
endef

report-place: place
	$(call report_stage,place,3_place.odb,0)

report-cts: cts
	$(call report_stage,cts,4_cts.odb,1)

report-final: final
	$(call report_stage,final,6_final.odb,1,REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef)

# Worst slack of any stored database in the flow's own mode and in the func
# mode, e.g. make report-func ODB=.../6_final.odb SPEF=.../6_1_eco_after.spef.
# SPEF names the stem of <stem>_slow.spef and <stem>_fast.spef, or else one
# extraction for both corners. A database before the tree has ideal clocks.
ODB  ?=
SPEF ?=
TREE ?= $(if $(filter 1_% 2_% 3_%,$(notdir $(ODB))),0,1)
REPORT_FUNC_DIR = $(REPORT_DIR)/func

.PHONY: report-func

report-func:
	@test -f "$(ODB)" || { echo "report-func: no database at ODB=$(ODB)"; exit 1; }
	@mkdir -p $(REPORT_FUNC_DIR)
	@for mode in flow func; do \
	  log=$(REPORT_FUNC_DIR)/$(basename $(notdir $(ODB)))_$$mode.log; \
	  REPORT_ODB=$(abspath $(ODB)) REPORT_MODE=$$mode REPORT_TREE=$(TREE) REPORT_SPEF=$(SPEF) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_func.tcl RUN_LOG_NAME_STEM=report_func_$$mode \
	    > $$log 2>&1; \
	  grep '^REPORT_FUNC' $$log || { tail -5 $$log; echo "report-func: $$mode failed, see $$log"; exit 1; }; \
	done

# The chosen cell Liberty against the kit's own revision, on the cells that
# a netlist uses, for each corner (doc/plan.rst, section 3.7).
KIT_CELL_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIBCMP_NETLIST   ?= $(FLOW_WORK)/results/ihp-sg13g2/tbs/$(ECO_VARIANT)/6_final.v

.PHONY: liberty-compare

liberty-compare:
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  python3 -B $(FLOW_ROOT)/scripts/liberty_compare.py --label $$corner --netlist $(LIBCMP_NETLIST) \
	    --old $(TBS_CELL_LIB_DIR)/sg13g2_stdcell_$$corner.lib \
	    --new $(KIT_CELL_LIB_DIR)/sg13g2_stdcell_$$corner.lib || exit 1; \
	done

# Hierarchical synthesis for the cell count by module only; the flow itself
# synthesizes flat.
synth-stat:
	@mkdir -p $(REPORT_DIR)
	STAT_FILES="$(RTL_FILES)" \
	STAT_LIBERTY=$(TBS_CELL_LIB_SLOW) \
	STAT_MACROS="$(TBS_SRAM_LIBS_SLOW)" \
	STAT_REPORT=$(REPORT_DIR)/cells_by_module.txt TMPDIR=/tmp \
	  yosys -q -c $(FLOW_ROOT)/flow/synth_stat.tcl -l $(REPORT_DIR)/synth_stat.log
	@cat $(REPORT_DIR)/cells_by_module.txt

# ---------------------------------------------------------------- picture
# Floorplan picture of a database: macros, blockages, pins, and registers
# coloured by their top-level instance.
PICTURE_ODB ?= $(PLACED_ODB)
PICTURE_OUT ?= $(FLOW_WORK)/pictures/$(FLOW_VARIANT)/place.png

.PHONY: picture

picture:
	@mkdir -p $(dir $(PICTURE_OUT))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_DUMP=$(PICTURE_OUT:.png=.txt) \
	  $(OPENROAD_CHECK) $(FLOW_ROOT)/flow/picture_dump.tcl > $(PICTURE_OUT:.png=.log) 2>&1
	klayout -zz -r $(FLOW_ROOT)/flow/picture.py -rd dump=$(PICTURE_OUT:.png=.txt) \
	  -rd out=$(PICTURE_OUT) -rd width=1000

# ---------------------------------------------------------------- clock picture
# Clock tree of a database, traced from the clock ports: clk from the port to
# the branch gates, the parts below branch and leaf gates, and cmd_clk.
CLOCK_PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_PICTURE_OUT ?= $(FLOW_WORK)/pictures/$(FLOW_VARIANT)/clock_tree.png

.PHONY: clock-picture

clock-picture:
	@mkdir -p $(dir $(CLOCK_PICTURE_OUT))
	@rm -f $(CLOCK_PICTURE_OUT) $(CLOCK_PICTURE_OUT:.png=_counts.txt)
	CLOCK_PICTURE_ODB=$(CLOCK_PICTURE_ODB) CLOCK_PICTURE_DUMP=$(CLOCK_PICTURE_OUT:.png=.txt) \
	  $(OPENROAD_CHECK) $(FLOW_ROOT)/flow/clock_picture_dump.tcl > $(CLOCK_PICTURE_OUT:.png=.log) 2>&1 \
	  || { grep FAIL $(CLOCK_PICTURE_OUT:.png=.log) || tail -n 5 $(CLOCK_PICTURE_OUT:.png=.log); exit 1; }
	klayout -zz -r $(FLOW_ROOT)/flow/clock_picture.py -rd dump=$(CLOCK_PICTURE_OUT:.png=.txt) \
	  -rd out=$(CLOCK_PICTURE_OUT) -rd width=1600
