# ============================================================================
# Makefile  Fecamp-TBS build, test, flow and sign-off targets
# ============================================================================

SIGNOFF_CONFIG := signoff/tbs.toml
THREADS        ?= 8

.PHONY: all test ci bench mutants early signoff handoff clean

all: test

# ---------------------------------------------------------------- function

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench -v

# ---------------------------------------------------------------- flow

include flow/flow.mk

# ---------------------------------------------------------------- own checks

include scripts/checks.mk

# ---------------------------------------------------------------- continuous integration

ci: test ci-flow

clean:
	rm -rf build/*
