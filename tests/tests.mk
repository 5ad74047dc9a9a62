# Project checks outside CI: live clock switching and four-state outputs

TESTS_BUILD ?= build/tests
SEED ?= 1

.PHONY: switching four-state

switching:
	BUILD=$(abspath $(TESTS_BUILD))/switching SEED=$(SEED) tests/switching/run.sh

four-state:
	BUILD=$(abspath $(TESTS_BUILD))/four_state SEED=$(SEED) tests/four_state/run.sh
