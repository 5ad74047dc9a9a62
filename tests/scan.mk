# Scan shift through every chain of the stitched netlist

FLOW_BUILD ?= build/flow
TESTS_BUILD ?= build/tests
SCAN_NETLIST ?= $(FLOW_BUILD)/results/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: scan-flush

scan-flush:
	BUILD=$(abspath $(TESTS_BUILD))/scan SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) \
	  tests/scan/run.sh
