# Finch-DEC build and sign-off
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8
CONFIG := signoff/finch_dec.toml

.PHONY: all cases cases-check model-test bench ci ci-bench check-vt signoff clean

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
include flow/handoff.mk
include tests/tests.mk
include tests/scan.mk

# The bench checks and the flow to global placement share nothing, so they run side by side, the flow on
# FLOW_THREADS and the bench on the other cores.
ci: cases-check model-test
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory ci-bench > build/signoff/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-place; place=$$?; \
	wait $$bench; status=$$?; cat build/signoff/ci-bench.log; \
	test $$place -eq 0 -a $$status -eq 0
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early
	$(MAKE) check-floorplan

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $$(( $(CORES) > $(FLOW_THREADS) + 1 ? $(CORES) - $(FLOW_THREADS) : 1 )) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Full build to GDS, the timing ECO, the sign-off command and the project's own checks. Every check runs, and the
# target fails at the end if any of them failed.
FINAL_RESULTS = $(ECO_BUILD)/results
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v

signoff: flow-final
	@failed=""; \
	$(MAKE) flow-eco || failed="$$failed eco"; \
	$(SIGNOFF) run $(CONFIG) -j $(CORES) -D final=$(FINAL_RESULTS) --out build/signoff/finch_dec || failed="$$failed signoff"; \
	$(MAKE) flow-check-clocks CLOCK_CHECK_DB=$(FINAL_ODB) CLOCK_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef || failed="$$failed clocks"; \
	$(MAKE) check-floorplan FLOW_DB=$(FINAL_ODB) || failed="$$failed floorplan"; \
	$(MAKE) check-vt FLOW_DB=$(FINAL_ODB) || failed="$$failed vt"; \
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed scan"; \
	$(MAKE) switching || failed="$$failed switching"; \
	$(MAKE) switching-netlist-zero-delay NETLIST=$(FINAL_NETLIST) || failed="$$failed switching-netlist-zero-delay"; \
	$(MAKE) switching-netlist NETLIST=$(FINAL_NETLIST) || failed="$$failed switching-netlist"; \
	$(MAKE) four-state || failed="$$failed four-state"; \
	$(MAKE) four-state-netlist NETLIST=$(FINAL_NETLIST) || failed="$$failed four-state-netlist"; \
	$(MAKE) handoff HANDOFF_DB=$(FINAL_ODB) HANDOFF_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  HANDOFF_GDS=$(FINAL_RESULTS)/6_final.gds SWITCHING_RESULT=$(SWITCH_RESULT) || failed="$$failed handoff"; \
	$(MAKE) handoff-check HANDOFF_SIGNOFF=build/signoff/finch_dec || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Vt mix of a placed or routed database (FLOW_DB=...)
check-vt:
	FLOW_DB=$${FLOW_DB:-$(PLACED_ODB)} openroad -no_init -no_splash -exit flow/check_vt.tcl

clean:
	rm -rf build/*
