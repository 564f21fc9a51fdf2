# ============================================================================
# Makefile  Fecamp-TBS build, test, flow and sign-off targets
# ============================================================================

SIGNOFF_CONFIG := signoff/tbs.toml
THREADS        ?= 8
SIGNOFF_FLAGS  ?=
SIGNOFF_OUT    ?= build/signoff

.PHONY: all test ci bench mutants early signoff handoff clean

all: test

# ---------------------------------------------------------------- function

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -v

# ---------------------------------------------------------------- flow

include flow/libs.mk
include flow/flow.mk

# ---------------------------------------------------------------- own checks

include scripts/checks.mk

# ---------------------------------------------------------------- sign-off
# Rebuilds the layout as far as it has changed, through the last fixes on
# the routed database, runs the sign-off command with every check, then
# every own check on that database. All of them run whatever the others
# give, and the target fails if any of them does.
FINAL_RESULTS = build/flow/results/ihp-sg13g2/tbs/$(ECO_VARIANT)
FINAL_CHECKS  = ODB=$(FINAL_RESULTS)/6_final.odb NETLIST=$(FINAL_RESULTS)/6_final.v \
                SPEF=$(FINAL_RESULTS)/6_final.spef CHECKS_RESULTS=$(FINAL_RESULTS) \
                CLOCK_SPEF_SLOW=$(FINAL_RESULTS)/6_1_eco_after_slow.spef \
                CLOCK_SPEF_FAST=$(FINAL_RESULTS)/6_1_eco_after_fast.spef
OWN_CHECKS    = check-scan check-xcheck check-power check-gating check-isolation check-layout \
                check-command-latency

signoff: eco
	@mkdir -p build
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  | tee $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_OUT).log | grep -q -E '^SIGNOFF (PASS|OPEN)' || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) > $(SIGNOFF_OUT)-$$check.log 2>&1 \
	    && echo "PASS  $$check" || echo "FAIL  $$check ($(SIGNOFF_OUT)-$$check.log)"; \
	done | tee $(SIGNOFF_OUT)-own.log; \
	grep -q '^FAIL' $(SIGNOFF_OUT)-own.log && status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, Liberty and SPEF a corner, netlist and SDC a mode, from the
# database that sign-off reads, into build/handoff.

include flow/handoff.mk

# ---------------------------------------------------------------- continuous integration

ci: test ci-flow

clean:
	rm -rf build/*
