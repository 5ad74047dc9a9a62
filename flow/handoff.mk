# Hand-off views of the routed block, included from the project Makefile

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_BUILD)/results/6_final.odb
HANDOFF_SPEF ?= $(FLOW_BUILD)/results/6_final.spef
HANDOFF_GDS ?= $(FLOW_BUILD)/results/6_final.gds
HANDOFF_SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

# The run is named by the build folder that holds the database, unless it is given.
HANDOFF_RUN ?= $(notdir $(realpath $(dir $(HANDOFF_DB))../..))

HANDOFF_CORNERS = slow fast
HANDOFF_LIBERTY = $(foreach mode,high low,$(foreach corner,$(HANDOFF_CORNERS),$(foreach timing,$(mode)_$(corner) \
  $(mode)_$(corner)_early,$(HANDOFF_DIR)/finch_dec_$(timing).lib)))
HANDOFF_SDC = $(foreach mode,high low shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/finch_dec_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF_DIR)/finch_dec.gds $(HANDOFF_DIR)/finch_dec.lef $(HANDOFF_DIR)/finch_dec.v \
  $(HANDOFF_DIR)/finch_dec_scan_chains.txt $(HANDOFF_DIR)/finch_dec.spef $(HANDOFF_SDC) $(HANDOFF_LIBERTY)
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff_libraries.tcl

# One openroad session with one thread, named by its log. Its result and error lines are shown and the rest stays in
# the log. A failed session removes its view, so that a later make does not take a partial file for a finished one.
# A session takes up to about 2 GB, so make -j4 stays within about 8 GB.
handoff_session = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(3) \
  openroad -no_init -no_splash -threads 1 -exit $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; \
  status=$$?; grep -E '^(handoff_|Error|\[ERROR)' $(HANDOFF_DIR)/logs/$(1).log; \
  if [ $$status -ne 0 ]; then rm -f $@; fi; exit $$status

comma := ,
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-clean handoff-switching handoff-check

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/logs:
	mkdir -p $@

# Layout
$(HANDOFF_DIR)/finch_dec.gds: $(HANDOFF_GDS) | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/finch_dec.lef: $(HANDOFF_DB) flow/handoff_lef.tcl $(HANDOFF_SCRIPTS) | $(HANDOFF_DIR)/logs
	@$(call handoff_session,lef,flow/handoff_lef.tcl)

# Netlist and parasitics
$(HANDOFF_DIR)/finch_dec.v: $(HANDOFF_DB) flow/handoff_netlist.tcl $(HANDOFF_SCRIPTS) | $(HANDOFF_DIR)/logs
	@$(call handoff_session,netlist,flow/handoff_netlist.tcl)

# The flow writes the chains when it stitches them at global placement. Later stages buffer them but never reorder them.
$(HANDOFF_DIR)/finch_dec_scan_chains.txt: $(HANDOFF_SCAN_CHAINS) | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/finch_dec.spef: $(HANDOFF_SPEF) | $(HANDOFF_DIR)/logs
	cp $< $@

# Constraints, one session for each mode and corner
$(HANDOFF_DIR)/finch_dec_%.sdc: constraints/high.sdc constraints/low.sdc constraints/shift.sdc \
  constraints/environment.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) | $(HANDOFF_DIR)/logs
	@$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*))

# Timing models, late and early, one session for each functional mode and corner
$(HANDOFF_DIR)/finch_dec_%.lib $(HANDOFF_DIR)/finch_dec_%_early.lib: $(HANDOFF_DIR)/finch_dec_%.sdc $(HANDOFF_DB) \
  $(HANDOFF_SPEF) flow/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_session,model_$*,flow/handoff_timing_model.tcl,HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*))

# Switching simulation result
# SWITCHING_RESULT may be set by a makefile read after this one, so the copy is checked on every run.
handoff-switching: | $(HANDOFF_DIR)/logs
	@if [ -n "$(SWITCHING_RESULT)" ] && [ -s "$(SWITCHING_RESULT)" ]; then \
	  cmp -s "$(SWITCHING_RESULT)" $(HANDOFF_DIR)/finch_dec_switching.txt || \
	    cp "$(SWITCHING_RESULT)" $(HANDOFF_DIR)/finch_dec_switching.txt; \
	else \
	  rm -f $(HANDOFF_DIR)/finch_dec_switching.txt; \
	fi

# Manifest
# It is written on every run, because the revision can change while no view does. A missing view is listed as
# missing, and the target then fails.
handoff_row = view=$(1); file=$(HANDOFF_DIR)/$$view; \
  if [ -s $$file ]; then sum=$$(sha256sum $$file | cut -d' ' -f1); else sum=missing; missing="$$missing $$view"; fi; \
  printf '%-30s %-36s %-64s %s\n' "$$view" $(2) $$sum $(3);

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) handoff-switching
	@missing=""; \
	{ \
	  echo "# finch_dec hand-off views"; \
	  echo "commit    $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  echo "run       $(HANDOFF_RUN)"; \
	  echo "database  $(realpath $(HANDOFF_DB))"; \
	  echo "written   $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  printf '%-30s %-36s %-64s %s\n' view content sha256 source; \
	  $(call handoff_row,finch_dec.gds,"layout","$(realpath $(HANDOFF_GDS))") \
	  $(call handoff_row,finch_dec.lef,"abstract","$(realpath $(HANDOFF_DB))") \
	  $(call handoff_row,finch_dec.v,"scan-inserted netlist","$(realpath $(HANDOFF_DB))") \
	  $(call handoff_row,finch_dec_scan_chains.txt,"scan chains","$(realpath $(HANDOFF_SCAN_CHAINS))") \
	  $(call handoff_row,finch_dec.spef,"parasitics","$(realpath $(HANDOFF_SPEF))") \
	  $(foreach mode,high low shift,$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_row,finch_dec_$(mode)_$(corner).sdc,"constraints$(comma) $(mode)$(comma) $(corner)","constraints/$(mode).sdc on the database"))) \
	  $(foreach mode,high low,$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_row,finch_dec_$(mode)_$(corner).lib,"timing model$(comma) $(mode)$(comma) $(corner)","database$(comma) parasitics and finch_dec_$(mode)_$(corner).sdc") \
	    $(call handoff_row,finch_dec_$(mode)_$(corner)_early.lib,"early timing model$(comma) $(mode)$(comma) $(corner)","finch_dec_$(mode)_$(corner).lib and the early arrivals"))) \
	  $(call handoff_row,finch_dec_switching.txt,"switching simulation result","$(if $(SWITCHING_RESULT),$(abspath $(SWITCHING_RESULT)),SWITCHING_RESULT not set)") \
	} > $@; \
	cat $@; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing"; exit 1; fi

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# Checks of the views
# Each view is read by the tool that the chip level reads it with, and compared with the others and with the
# sign-off run. HANDOFF_CHECK_VIEWS lets the checks read views made elsewhere without remaking them.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_SIGNOFF ?= build/signoff/finch_dec
HANDOFF_CHECK_TIMING = $(foreach mode,high low shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/timing_$(mode)_$(corner).tsv))
HANDOFF_CHECK_MODELS = $(foreach mode,high low,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(mode)_$(corner).tsv))

# One session of a check, named by its log, under a time limit. A failed or timed-out session removes its figures.
handoff_check_session = HANDOFF_DIR=$(abspath $(HANDOFF_CHECK_VIEWS)) HANDOFF_CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
  $(3) timeout 1800 $(2) > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(handoff_check|Error|\[ERROR)' $(HANDOFF_CHECK_DIR)/$(1).log; \
  if [ $$status -ne 0 ]; then rm -f $@; echo "$(1): failed with status $$status"; fi; exit $$status

$(HANDOFF_CHECK_DIR):
	mkdir -p $@

$(HANDOFF_CHECK_DIR)/lef.tsv: $(HANDOFF_CHECK_VIEWS)/finch_dec.lef flow/handoff_check_lef.tcl | $(HANDOFF_CHECK_DIR)
	@$(call handoff_check_session,lef,openroad -no_init -no_splash -threads 1 -exit flow/handoff_check_lef.tcl)

$(HANDOFF_CHECK_DIR)/gds.tsv: $(HANDOFF_CHECK_VIEWS)/finch_dec.gds $(HANDOFF_CHECK_DIR)/lef.tsv flow/handoff_check_gds.py
	@$(call handoff_check_session,gds,$(PYTHON_EXE) flow/handoff_check_gds.py)

$(HANDOFF_CHECK_DIR)/timing_%.tsv: $(HANDOFF_CHECK_VIEWS)/finch_dec.v $(HANDOFF_CHECK_VIEWS)/finch_dec.spef \
  $(HANDOFF_CHECK_VIEWS)/finch_dec_%.sdc flow/handoff_check_timing.tcl flow/handoff_check_ports.tcl \
  flow/handoff_libraries.tcl | $(HANDOFF_CHECK_DIR)
	@$(call handoff_check_session,timing_$*,sta -no_init -no_splash -threads 1 -exit flow/handoff_check_timing.tcl, \
	  HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*))

$(HANDOFF_CHECK_DIR)/model_%.tsv: $(HANDOFF_CHECK_VIEWS)/finch_dec_%.lib $(HANDOFF_CHECK_VIEWS)/finch_dec_%_early.lib \
  $(HANDOFF_CHECK_VIEWS)/finch_dec_%.sdc \
  $(HANDOFF_CHECK_VIEWS)/finch_dec.v flow/handoff_check_model.tcl flow/handoff_check_ports.tcl \
  flow/handoff_libraries.tcl | $(HANDOFF_CHECK_DIR)
	@$(call handoff_check_session,model_$*,sta -no_init -no_splash -threads 1 -exit flow/handoff_check_model.tcl, \
	  HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*))

handoff-check: $(HANDOFF_CHECK_DIR)/lef.tsv $(HANDOFF_CHECK_DIR)/gds.tsv $(HANDOFF_CHECK_TIMING) $(HANDOFF_CHECK_MODELS)
	HANDOFF_DIR=$(HANDOFF_CHECK_VIEWS) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
	  $(PYTHON) flow/handoff_check.py
