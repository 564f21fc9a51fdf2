# ============================================================================
# checks.mk  Own checks of netlists, databases and bench activity
# ============================================================================

CHECKS_DIR     := build/checks
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/tbs/base
CHECKS_PYTHON  ?= python3 -B

# ---------------------------------------------------------------- inputs
# ODB and NETLIST name the database to measure and its netlist. Without
# NETLIST the netlist is written from the database.
ODB           ?= $(CHECKS_RESULTS)/3_place.odb
NETLIST       ?=
SDC           ?= constraints/tbs.sdc
SPEF          ?=
SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_CHAINS   ?= $(CHECKS_RESULTS)/scan_chains.txt

DESIGN_INPUT = $(if $(NETLIST),--netlist $(NETLIST)) --odb $(ODB)

# Runs a check into its log, shows the log and keeps the check's status.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); \
	$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status
endef

# Runs a check on a spoiled input and succeeds only if the check fails there
# with the expected line.
define run_bad_check
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E 'FAIL|spoiled' $(CHECKS_DIR)/$(1).log | head -20; \
	if [ $$status -ne 0 ] && grep -q -E '$(strip $(3))' $(CHECKS_DIR)/$(1).log; then \
	  echo "$(1): the check failed on the spoiled input, as it must"; \
	else \
	  echo "$(1): the check did not fail on the spoiled input"; exit 1; \
	fi
endef

.PHONY: checks checks-bad check-netlist check-cells check-cells-bad check-compare check-compare-bad \
        check-gating check-gating-bad check-scan check-scan-bad check-xcheck check-xcheck-bad \
        check-power check-power-bad check-isolation check-isolation-bad check-branch-clocks-bad \
        check-layout check-layout-bad check-clocktree check-clocktree-typ check-clocktree-fast \
        check-clocktree-bad check-clocktree-skew-bad check-clocktree-latency-bad \
        check-keepout check-keepout-bad check-topmetal2 check-topmetal2-bad \
        check-utilization check-utilization-bad check-command-latency check-command-latency-bad

checks: check-cells check-compare check-gating check-scan check-xcheck check-power check-isolation \
        check-command-latency

checks-bad: check-cells-bad check-compare-bad check-gating-bad check-scan-bad check-xcheck-bad \
            check-power-bad check-isolation-bad check-branch-clocks-bad check-command-latency-bad

# ---------------------------------------------------------------- development netlist
check-netlist:
	@mkdir -p $(CHECKS_DIR)/quick
	QUICK_NETLIST=$(CHECKS_DIR)/quick/tbs_synth.v yosys -q -l $(CHECKS_DIR)/quick/synth.log \
	  -c scripts/quick_synth.tcl

# ---------------------------------------------------------------- cell models
check-cells:
	$(call run_check,cells,$(CHECKS_PYTHON) scripts/cell_models.py --self-test --output $(CHECKS_DIR)/cells.v)

check-cells-bad:
	$(call run_bad_check,cells_bad,$(CHECKS_PYTHON) scripts/cell_models.py --self-test \
	  --spoil sg13g2_dfrbpq_1 --output $(CHECKS_DIR)/cells_bad/cells.v,^FAIL sg13g2_dfrbpq_1)

check-compare:
	$(call run_check,compare,$(CHECKS_PYTHON) scripts/gate_compare.py --netlist $(SYNTH_NETLIST))

check-compare-bad:
	$(call run_bad_check,compare_bad,$(CHECKS_PYTHON) scripts/gate_compare.py --netlist $(SYNTH_NETLIST) \
	  --spoil sg13g2_a21oi_1 --work $(CHECKS_DIR)/compare_bad,^COMPARE FAIL: [0-9]+ output differences)

# ---------------------------------------------------------------- clock gating
check-gating:
	$(call run_check,gating,$(CHECKS_PYTHON) scripts/gating.py $(if $(NETLIST),--netlist $(NETLIST),--odb $(ODB)))

check-gating-bad:
	$(call run_bad_check,gating_bad,$(CHECKS_PYTHON) scripts/gating.py \
	  $(if $(NETLIST),--netlist $(NETLIST),--odb $(ODB)) --spoil --list 5 --work $(CHECKS_DIR)/gating_bad,\
	  ^GATING FAIL: 0.0%)

# ---------------------------------------------------------------- scan shift
check-scan:
	$(call run_check,scan,$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS))

# The spoiled record swaps two registers of chain 3 and drops one of chain 5.
check-scan-bad:
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@awk '$$1 == 3 && ++three == 10 { held = $$0; next } \
	      $$1 == 3 && three == 11 { print; print held; next } \
	      $$1 == 5 && ++five == 20 { next } { print }' $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_bad/chains.txt
	$(call run_bad_check,scan_bad,$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) \
	  --chains $(CHECKS_DIR)/scan_bad/chains.txt --work $(CHECKS_DIR)/scan_bad,^SCAN FAIL: 2 of 8 chains)

# ---------------------------------------------------------------- four-state reset
check-xcheck:
	$(call run_check,xcheck,$(CHECKS_PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST))

check-xcheck-bad:
	$(call run_bad_check,xcheck_bad,$(CHECKS_PYTHON) scripts/xcheck.py --netlist $(SYNTH_NETLIST) --spoil \
	  --work $(CHECKS_DIR)/xcheck_bad,^XCHECK FAIL: [0-9]+ unknown control outputs)

# ---------------------------------------------------------------- command latency
# The edges from an APPLY's last word to its mark and its effect, at 80 phases
# of cmd_clk against clk, held to the Interface Specification, section 5.4.
check-command-latency:
	$(call run_check,command_latency,$(CHECKS_PYTHON) scripts/command_latency.py)

check-command-latency-bad:
	$(call run_bad_check,command_latency_bad,$(CHECKS_PYTHON) scripts/command_latency.py --effect-max 5 \
	  --work $(CHECKS_DIR)/command_latency_bad,^LATENCY FAIL: effect at edge [0-9]+)

# ---------------------------------------------------------------- power and isolation
check-power:
	$(call run_check,power,$(CHECKS_PYTHON) scripts/power.py $(DESIGN_INPUT) --sdc $(SDC) $(if $(SPEF),--spef $(SPEF)) \
	  --work $(CHECKS_DIR)/power)

check-power-bad:
	$(call run_bad_check,power_bad,$(CHECKS_PYTHON) scripts/power.py $(DESIGN_INPUT) --sdc $(SDC) \
	  $(if $(SPEF),--spef $(SPEF)) --spoil --work $(CHECKS_DIR)/power_bad,^POWER FAIL: idle is)

check-isolation:
	$(call run_check,isolation,$(CHECKS_PYTHON) scripts/isolation.py $(DESIGN_INPUT) \
	  --work $(CHECKS_DIR)/isolation --sim-work $(CHECKS_DIR)/sim)

check-isolation-bad:
	$(call run_bad_check,isolation_bad,$(CHECKS_PYTHON) scripts/isolation.py $(DESIGN_INPUT) --spoil \
	  --work $(CHECKS_DIR)/isolation_bad --sim-work $(CHECKS_DIR)/sim,^ISOLATION FAIL: accumulate: [0-9]+ search nets toggle)

# The spoiled copy of the netlist has SCE of the lane 1 branch clock gate
# tied high, so that clock runs in every cycle. It needs its own binary.
check-branch-clocks-bad:
	$(call run_bad_check,branch_clocks_bad,$(CHECKS_PYTHON) scripts/isolation.py $(DESIGN_INPUT) \
	  --spoil-gate lane1 --work $(CHECKS_DIR)/branch_clocks_bad --sim-work $(CHECKS_DIR)/branch_clocks_bad/sim,\
	  ^ISOLATION FAIL: idle: branch clock of lane 1 .*toggles [0-9]+ times)

# ---------------------------------------------------------------- routed layout
# The layout checks read the routed database, its SPEF and its GDS. The
# skew budget holds at every corner for the spread of each clock over all
# its sinks, and the clock-tree check fails without one. Other limits left
# empty are reported without a verdict. The slow and fast clock-tree
# runs take the nominal SPEF unless the extraction scaled for their corner is
# named, e.g. the 6_1_eco_after_slow.spef and 6_1_eco_after_fast.spef of an
# ECO variant, which is what sign-off and the timing models use.
FINAL_ODB              ?= $(CHECKS_RESULTS)/6_final.odb
FINAL_SPEF             ?= $(CHECKS_RESULTS)/6_final.spef
CLOCK_SPEF_SLOW        ?= $(FINAL_SPEF)
CLOCK_SPEF_FAST        ?= $(FINAL_SPEF)
FINAL_GDS              ?= $(CHECKS_RESULTS)/6_final.gds
KEEPOUT_UM             ?= $(shell sed -n 's/^export *KEEPOUT_UM *= *//p' flow/config.mk)
CLOCK_SKEW_MAX_NS      ?= 0.5
CLOCK_INSERTION_MAX_NS ?=
UTILIZATION_MAX        ?=

LAYOUT_DIR      = $(CHECKS_DIR)/layout
LAYOUT_BAD_DIR  = $(CHECKS_DIR)/layout_bad
LAYOUT_KIT      = $(PDK_ROOT)/ihp-sg13g2
LAYOUT_SRAM_LIB = $(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib
LAYOUT_MACROS   = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
LAYOUT_SLOW_LIB = $(TBS_CELL_LIB_SLOW) $(TBS_SRAM_LIBS_SLOW)
LAYOUT_TYP_LIB  = $(TBS_CELL_LIB_TYP) $(TBS_SRAM_LIBS_TYP)
LAYOUT_FAST_LIB = $(TBS_CELL_LIB_FAST) $(TBS_SRAM_LIBS_FAST)
LAYOUT_MAP      = $(LAYOUT_KIT)/libs.tech/klayout/tech/sg13g2.map
LAYOUT_OPENROAD = timeout 900 openroad -no_init -threads 2 -exit

# ---------------------------------------------------------------- clock latency
# The latest clk register must arrive within the latency budget of its
# corner, counted from the port. The typical and fast budgets scale the slow
# one by the ratio of the latest register arrivals of route 8 (typ 2.587 and
# fast 1.731 against slow 4.120 ns), rounded up to 0.05 ns.
CLOCK_LATENCY_MAX_NS_SLOW ?= 3.3
CLOCK_LATENCY_MAX_NS_TYP  ?= 2.10
CLOCK_LATENCY_MAX_NS_FAST ?= 1.40

CLOCK_TREE_ENV = LAYOUT_SDC=$(SDC) \
                 CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) \
                 CLOCK_LATENCY_MAX_NS_SLOW=$(CLOCK_LATENCY_MAX_NS_SLOW) \
                 CLOCK_LATENCY_MAX_NS_TYP=$(CLOCK_LATENCY_MAX_NS_TYP) \
                 CLOCK_LATENCY_MAX_NS_FAST=$(CLOCK_LATENCY_MAX_NS_FAST)

# Writes a spoiled copy of the database: clock, keepout, skew or latency.
define spoil_layout
	@mkdir -p $(LAYOUT_BAD_DIR)
	@LAYOUT_ODB=$(FINAL_ODB) SPOIL=$(1) LAYOUT_SPOILED=$(LAYOUT_BAD_DIR)/$(1).odb KEEPOUT_UM=$(KEEPOUT_UM) \
	  $(LAYOUT_OPENROAD) scripts/spoil_layout.tcl > $(LAYOUT_BAD_DIR)/spoil_$(1).log 2>&1 \
	  || { cat $(LAYOUT_BAD_DIR)/spoil_$(1).log; exit 1; }
	@grep '^spoiled' $(LAYOUT_BAD_DIR)/spoil_$(1).log
endef

check-layout: check-clocktree check-clocktree-typ check-clocktree-fast check-keepout check-utilization \
              check-topmetal2

check-layout-bad: check-clocktree-bad check-clocktree-skew-bad check-clocktree-latency-bad check-keepout-bad \
                  check-utilization-bad check-topmetal2-bad

# ---------------------------------------------------------------- clock tree
check-clocktree:
	@mkdir -p $(LAYOUT_DIR)
	$(call run_check,layout_clocktree,$(CLOCK_TREE_ENV) LAYOUT_ODB=$(FINAL_ODB) LAYOUT_CORNER=slow \
	  LAYOUT_SPEF=$(CLOCK_SPEF_SLOW) LAYOUT_LIBERTY="$(LAYOUT_SLOW_LIB)" LAYOUT_WORK=$(LAYOUT_DIR) \
	  $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl)

check-clocktree-typ:
	@mkdir -p $(LAYOUT_DIR)
	$(call run_check,layout_clocktree_typ,$(CLOCK_TREE_ENV) LAYOUT_ODB=$(FINAL_ODB) LAYOUT_CORNER=typ \
	  LAYOUT_SPEF=$(FINAL_SPEF) LAYOUT_LIBERTY="$(LAYOUT_TYP_LIB)" LAYOUT_WORK=$(LAYOUT_DIR) \
	  $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl)

check-clocktree-fast:
	@mkdir -p $(LAYOUT_DIR)
	$(call run_check,layout_clocktree_fast,$(CLOCK_TREE_ENV) LAYOUT_ODB=$(FINAL_ODB) LAYOUT_CORNER=fast \
	  LAYOUT_SPEF=$(CLOCK_SPEF_FAST) LAYOUT_LIBERTY="$(LAYOUT_FAST_LIB)" LAYOUT_WORK=$(LAYOUT_DIR) \
	  $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl)

# The spoiled database has the clock pin of one flop disconnected.
check-clocktree-bad:
	$(call spoil_layout,clock)
	$(call run_bad_check,layout_clocktree_bad,$(CLOCK_TREE_ENV) LAYOUT_ODB=$(LAYOUT_BAD_DIR)/clock.odb \
	  LAYOUT_CORNER=slow LAYOUT_SPEF=$(FINAL_SPEF) LAYOUT_LIBERTY="$(LAYOUT_SLOW_LIB)" LAYOUT_WORK=$(LAYOUT_BAD_DIR) \
	  $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl,^CLOCKTREE FAIL: slow: 1 of [0-9]+ registers reached by no clock)

# The spoiled database has one flop's clock delayed by about 1.7 ns. Its
# spread must exceed the budget even where the routed tree meets it.
check-clocktree-skew-bad:
	$(call spoil_layout,skew)
	$(call run_bad_check,layout_clocktree_skew_bad,$(CLOCK_TREE_ENV) LAYOUT_ODB=$(LAYOUT_BAD_DIR)/skew.odb \
	  LAYOUT_CORNER=slow LAYOUT_SPEF=$(CLOCK_SPEF_SLOW) LAYOUT_LIBERTY="$(LAYOUT_SLOW_LIB)" \
	  LAYOUT_WORK=$(LAYOUT_BAD_DIR) $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl,\
	  ^CLOCKTREE FAIL: slow: (.*; )?clk skew [0-9.]+ ns above $(CLOCK_SKEW_MAX_NS) ns)

# The spoiled database has the whole clk tree behind three delay cells at
# the port, about 1.7 ns. The run takes a slow budget of 4.3 ns, which the
# unspoiled route 8 tree meets at 4.120 ns, and must fail on the latency
# alone, with the spread still within its budget.
CLOCK_LATENCY_BAD_NS = 4.3

check-clocktree-latency-bad:
	$(call spoil_layout,latency)
	$(call run_bad_check,layout_clocktree_latency_bad,$(CLOCK_TREE_ENV) \
	  CLOCK_LATENCY_MAX_NS_SLOW=$(CLOCK_LATENCY_BAD_NS) LAYOUT_ODB=$(LAYOUT_BAD_DIR)/latency.odb \
	  LAYOUT_CORNER=slow LAYOUT_SPEF=$(CLOCK_SPEF_SLOW) LAYOUT_LIBERTY="$(LAYOUT_SLOW_LIB)" \
	  LAYOUT_WORK=$(LAYOUT_BAD_DIR) $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl,\
	  ^CLOCKTREE FAIL: slow: clk register latency [0-9.]+ ns above $(CLOCK_LATENCY_BAD_NS) ns at )

# ---------------------------------------------------------------- keep-out
check-keepout:
	$(call run_check,layout_keepout,LAYOUT_ODB=$(FINAL_ODB) KEEPOUT_UM=$(KEEPOUT_UM) \
	  $(LAYOUT_OPENROAD) scripts/check_keepout.tcl)

# The spoiled database has one cell moved into the keep-out and a new wire
# segment across it.
check-keepout-bad:
	$(call spoil_layout,keepout)
	$(call run_bad_check,layout_keepout_bad,LAYOUT_ODB=$(LAYOUT_BAD_DIR)/keepout.odb KEEPOUT_UM=$(KEEPOUT_UM) \
	  $(LAYOUT_OPENROAD) scripts/check_keepout.tcl,^KEEPOUT FAIL: 1 instances. 1 signal nets)

# ---------------------------------------------------------------- TopMetal2
check-topmetal2:
	$(call run_check,layout_topmetal2,timeout 900 $(PYTHON_EXE) -B scripts/check_topmetal2.py --odb $(FINAL_ODB) \
	  --gds $(FINAL_GDS) --layer-map $(LAYOUT_MAP) --work $(LAYOUT_DIR))

check-topmetal2-bad:
	$(call run_bad_check,layout_topmetal2_bad,timeout 900 $(PYTHON_EXE) -B scripts/check_topmetal2.py \
	  --odb $(FINAL_ODB) --gds $(FINAL_GDS) --layer-map $(LAYOUT_MAP) --work $(LAYOUT_BAD_DIR) --spoil,\
	  ^TOPMETAL2 FAIL: .*GDS 1 shapes on layer)

# ---------------------------------------------------------------- utilization
check-utilization:
	$(call run_check,layout_utilization,LAYOUT_ODB=$(FINAL_ODB) KEEPOUT_UM=$(KEEPOUT_UM) \
	  UTILIZATION_MAX=$(UTILIZATION_MAX) $(LAYOUT_OPENROAD) scripts/check_utilization.tcl)

# The spoiled run sets a maximum of 10%, far below any legal layout.
check-utilization-bad:
	$(call run_bad_check,layout_utilization_bad,LAYOUT_ODB=$(FINAL_ODB) KEEPOUT_UM=$(KEEPOUT_UM) \
	  UTILIZATION_MAX=10 $(LAYOUT_OPENROAD) scripts/check_utilization.tcl,^UTILIZATION FAIL: .*above 10%)

# ---------------------------------------------------------------- tree figures
# Clock cells, spread, clock-pin slew and slack of a database at the slow,
# typical and fast corners, on placement estimates unless TREE_SPEF is
# named. No verdict: the figures by which tree candidates are judged.
TREE_ODB  ?= $(CHECKS_RESULTS)/4_cts.odb
TREE_SPEF ?=
TREE_DIR   = $(CHECKS_DIR)/tree

.PHONY: tree-figures
tree-figures:
	@mkdir -p $(TREE_DIR)
	@for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(LAYOUT_SLOW_LIB)" ;; typ) libs="$(LAYOUT_TYP_LIB)" ;; fast) libs="$(LAYOUT_FAST_LIB)" ;; \
	  esac; \
	  TREE_CORNER=$$corner TREE_ODB=$(TREE_ODB) TREE_SDC=$(SDC) TREE_SPEF=$(TREE_SPEF) TREE_LIBERTY="$$libs" \
	    $(LAYOUT_OPENROAD) scripts/tree_figures.tcl > $(TREE_DIR)/tree_$$corner.log 2>&1 & \
	done; wait
	@grep -h "clock cell\|clock buffers" $(TREE_DIR)/tree_typ.log
	@grep -h "registers\|slew\|setup worst\|FAIL" $(TREE_DIR)/tree_slow.log $(TREE_DIR)/tree_typ.log \
	  $(TREE_DIR)/tree_fast.log
	@for corner in slow typ fast; do grep -q "^TREE DONE: $$corner" $(TREE_DIR)/tree_$$corner.log \
	  || { echo "tree-figures: the $$corner run did not finish"; exit 1; }; done

# ---------------------------------------------------------------- clock-gate paths
# The five worst enable paths of the clk gates (func mode, slow corner),
# timed on the signed-off database as sign-off times it, then the worst-path
# tables of that run with them and its five worst scan hops.
PATHS_RUN     ?= $(SIGNOFF_OUT)
PATHS_NAME    ?=
PATHS_TABLE   ?= 1
PATHS_CORNER   = slow_1p08V_125C
PATHS_DIR      = $(CHECKS_DIR)/paths
GATE_LIBERTY  ?= $(LAYOUT_SLOW_LIB)

.PHONY: gate-paths
gate-paths:
	@mkdir -p $(PATHS_DIR)
	@GATE_LIBERTY="$(GATE_LIBERTY)" GATE_ODB=$(PATHS_RUN)/layout/final.odb \
	  GATE_SDC=$(PATHS_RUN)/timing/func/$(PATHS_CORNER)/effective.sdc \
	  GATE_SPEF=$(PATHS_RUN)/parasitics/$(PATHS_CORNER).spef GATE_REPORT=$(PATHS_DIR)/gate_setup.rpt \
	  $(LAYOUT_OPENROAD) scripts/gate_paths.tcl > $(PATHS_DIR)/gate_paths.log 2>&1; status=$$?; \
	grep -E '^(GATE_PATHS|sg13g2_slgcp_1)' $(PATHS_DIR)/gate_paths.log; \
	[ $$status -eq 0 ] || { tail -5 $(PATHS_DIR)/gate_paths.log; echo "gate-paths: see $(PATHS_DIR)/gate_paths.log"; exit 1; }
	$(CHECKS_PYTHON) scripts/worst_paths.py $(PATHS_RUN) --gates $(PATHS_DIR)/gate_setup.rpt --scan-hops --table $(PATHS_TABLE) \
	  $(if $(PATHS_NAME),--name "$(PATHS_NAME)") > $(PATHS_DIR)/worst_paths.rst
	@cat $(PATHS_DIR)/worst_paths.rst

# ---------------------------------------------------------------- clock latency by level
# The clk path of every sink, stage by stage, at the slow corner, and the
# tables of the latency record. Stages of the tree stage are told apart by
# the names in its database.
LATENCY_ODB   ?= $(FINAL_ODB)
LATENCY_SPEF  ?= $(CLOCK_SPEF_SLOW)
LATENCY_TREE  ?= build/flow/results/ihp-sg13g2/tbs/base/4_cts.odb
LATENCY_NAME  ?= the final database
LATENCY_DIR    = $(CHECKS_DIR)/latency

.PHONY: clock-latency
clock-latency:
	@mkdir -p $(LATENCY_DIR)
	@NAMES_ODB=$(LATENCY_TREE) NAMES_OUT=$(LATENCY_DIR)/tree_stage_names.txt \
	  $(LAYOUT_OPENROAD) scripts/clock_stage_names.tcl > $(LATENCY_DIR)/names.log 2>&1 \
	  || { tail -3 $(LATENCY_DIR)/names.log; exit 1; }
	@LATENCY_ODB=$(LATENCY_ODB) LATENCY_SDC=$(SDC) LATENCY_SPEF=$(LATENCY_SPEF) \
	  LATENCY_LIBERTY="$(LAYOUT_SLOW_LIB)" LATENCY_OUT=$(LATENCY_DIR)/stages_slow.tsv \
	  $(LAYOUT_OPENROAD) scripts/clock_latency.tcl > $(LATENCY_DIR)/latency.log 2>&1 \
	  || { tail -3 $(LATENCY_DIR)/latency.log; exit 1; }
	$(CHECKS_PYTHON) scripts/clock_latency.py $(LATENCY_DIR)/stages_slow.tsv \
	  --tree-stage-names $(LATENCY_DIR)/tree_stage_names.txt --name "$(LATENCY_NAME)" > $(LATENCY_DIR)/latency.rst
	@tail -1 $(LATENCY_DIR)/latency.log

# ---------------------------------------------------------------- hold census
# Hold cells of a routed database by the stage that placed them, path
# class and master, the delay that they give against what their paths need
# at the fast corner, and the clock sharing of the scan hops. The stage
# databases are the base variant's, so cells in none of them came in with
# the last fix. By default the census reads sign-off's database and fast
# extraction in func mode (HOLD_MODE=shift times the scan shift mode).
HOLD_RUN       ?= $(SIGNOFF_OUT)
HOLD_ODB       ?= $(HOLD_RUN)/layout/final.odb
HOLD_SPEF      ?= $(HOLD_RUN)/parasitics/fast_1p32V_m40C.spef
HOLD_STAGES    ?= build/flow/results/ihp-sg13g2/tbs/$(FLOW_VARIANT)
HOLD_TREE_ODB  ?= $(HOLD_STAGES)/4_cts.odb
HOLD_ROUTE_ODB ?= $(HOLD_STAGES)/5_1_grt.odb $(HOLD_STAGES)/5_route.odb
HOLD_FINAL_ODB ?= $(HOLD_STAGES)/6_final.odb
HOLD_BAD_ODB   ?= $(HOLD_STAGES)/3_place.odb
HOLD_TARGET_NS ?= 0.088
HOLD_MODE      ?= func
HOLD_DIR        = $(CHECKS_DIR)/hold
HOLD_OPENROAD   = timeout 1800 openroad -no_init -threads 2 -exit

HOLD_STAGE_ODBS = tree=$(HOLD_TREE_ODB) $(addprefix global_route=,$(HOLD_ROUTE_ODB)) final=$(HOLD_FINAL_ODB)
HOLD_ENV        = HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(SDC) HOLD_LIBERTY="$(LAYOUT_FAST_LIB)" \
                  HOLD_STAGE_ODBS="$(HOLD_STAGE_ODBS)" HOLD_TARGET_NS=$(HOLD_TARGET_NS) HOLD_MODE=$(HOLD_MODE)

.PHONY: hold-census hold-census-bad
hold-census:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold_cells.tsv $(HOLD_DIR)/hold_census.tsv $(HOLD_DIR)/scan_hops.tsv $(HOLD_DIR)/hold_census.txt
	@start=$$(date +%s); \
	$(HOLD_ENV) HOLD_ODB=$(HOLD_ODB) HOLD_OUT=$(HOLD_DIR)/hold_cells.tsv \
	  $(HOLD_OPENROAD) scripts/hold_census.tcl > $(HOLD_DIR)/hold.log 2>&1; status=$$?; \
	grep -E '^HOLD (FAIL|worst|cells total|class|stage|surplus|hops)' $(HOLD_DIR)/hold.log; \
	echo "hold-census: $$(( $$(date +%s) - start )) s, status $$status, tables in $(HOLD_DIR)"; \
	cells=$$(awk -F'\t' '$$1 == "total" && $$4 == "cells" { print $$5 }' $(HOLD_DIR)/hold_census.tsv 2>/dev/null); \
	rows=$$(( $$(cat $(HOLD_DIR)/hold_cells.tsv 2>/dev/null | wc -l) - 1 )); \
	if [ $$status -ne 0 ] || ! grep -q '^HOLD done' $(HOLD_DIR)/hold.log || [ ! -s $(HOLD_DIR)/hold_census.txt ] || \
	   [ ! -s $(HOLD_DIR)/scan_hops.tsv ] || [ -z "$$cells" ] || [ "$$cells" != "$$rows" ]; then \
	  echo "hold-census: incomplete, see $(HOLD_DIR)/hold.log"; exit 1; \
	fi

# The placed database holds no hold cell yet.
hold-census-bad:
	@mkdir -p $(CHECKS_DIR)/hold_bad
	$(call run_bad_check,hold_bad,$(HOLD_ENV) HOLD_ODB=$(HOLD_BAD_ODB) HOLD_OUT=$(CHECKS_DIR)/hold_bad/hold_cells.tsv \
	  $(HOLD_OPENROAD) scripts/hold_census.tcl,^HOLD FAIL: no hold cells in )

# ---------------------------------------------------------------- GDS of two builds
# Compares the GDS of two builds record by record, with the dates of the
# library and structure headers left out, which is all that differs between
# two builds of the same database. GDS_OTHER names the second file. The bad
# target compares the GDS with a copy in which one coordinate is moved.
GDS_OTHER ?=
GDS_BAD    = $(CHECKS_DIR)/gds_bad/spoiled.gds

.PHONY: gds-compare gds-compare-bad
gds-compare:
	@test -n "$(GDS_OTHER)" || { echo "gds-compare: GDS_OTHER is not set"; exit 1; }
	$(call run_check,gds_compare,$(CHECKS_PYTHON) scripts/gds_compare.py $(FINAL_GDS) $(GDS_OTHER))

gds-compare-bad:
	@mkdir -p $(dir $(GDS_BAD))
	@$(CHECKS_PYTHON) scripts/gds_compare.py --spoil $(FINAL_GDS) $(GDS_BAD)
	$(call run_bad_check,gds_compare_bad,$(CHECKS_PYTHON) scripts/gds_compare.py $(FINAL_GDS) $(GDS_BAD),^GDS DIFFER: record [0-9]+ )
	@rm -f $(GDS_BAD)
