# Project checks outside CI: live clock switching and four-state outputs, on the RTL and on the routed netlist

TESTS_BUILD ?= build/tests
SEED ?= 1
NETLIST ?= $(FLOW_BUILD)/results/6_final.v

.PHONY: switching four-state switching-netlist four-state-netlist

switching:
	BUILD=$(abspath $(TESTS_BUILD))/switching SEED=$(SEED) NETLIST= tests/switching/run.sh

four-state:
	BUILD=$(abspath $(TESTS_BUILD))/four_state SEED=$(SEED) NETLIST= tests/four_state/run.sh

switching-netlist:
	BUILD=$(abspath $(TESTS_BUILD))/switching_netlist SEED=$(SEED) NETLIST=$(abspath $(NETLIST)) tests/switching/run.sh

four-state-netlist:
	BUILD=$(abspath $(TESTS_BUILD))/four_state_netlist SEED=$(SEED) NETLIST=$(abspath $(NETLIST)) tests/four_state/run.sh
