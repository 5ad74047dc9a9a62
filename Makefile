# Finch-DEC build and sign-off
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8
CONFIG := signoff/finch_dec.toml

.PHONY: all cases cases-check model-test bench ci check-vt clean

all: bench

# Reference model and test cases
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

model-test:
	$(PYTHON) model/test_model.py

# Bench, coverage and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

include flow/flow.mk
include tests/tests.mk
include tests/scan.mk

ci: cases-check model-test
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-place
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early
	$(MAKE) check-floorplan

# Vt mix of a placed or routed database (FLOW_DB=...)
check-vt:
	FLOW_DB=$${FLOW_DB:-$(PLACED_ODB)} openroad -no_init -no_splash -exit flow/check_vt.tcl

clean:
	rm -rf build/*
