# Hand-off views of the routed block, included from the project Makefile

HANDOFF_DIR ?= build/handoff
HANDOFF_DB ?= $(FLOW_BUILD)/results/6_final.odb
HANDOFF_SPEF ?= $(FLOW_BUILD)/results/6_final.spef
HANDOFF_GDS ?= $(FLOW_BUILD)/results/6_final.gds
HANDOFF_SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

HANDOFF_LIBERTY = $(foreach mode,high low,$(foreach corner,slow fast,$(HANDOFF_DIR)/finch_dec_$(mode)_$(corner).lib))
HANDOFF_SDC = $(foreach mode,high low shift,$(HANDOFF_DIR)/finch_dec_$(mode).sdc)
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

.PHONY: handoff handoff-clean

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

# Constraints by mode
$(HANDOFF_DIR)/finch_dec_%.sdc: constraints/%.sdc constraints/environment.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
  flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) | $(HANDOFF_DIR)/logs
	@$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$*)

# Timing models, one session for each functional mode and corner
$(HANDOFF_DIR)/finch_dec_high_slow.lib: $(HANDOFF_DIR)/finch_dec_high.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
  flow/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_session,model_high_slow,flow/handoff_timing_model.tcl,HANDOFF_MODE=high HANDOFF_CORNER=slow)

$(HANDOFF_DIR)/finch_dec_high_fast.lib: $(HANDOFF_DIR)/finch_dec_high.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
  flow/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_session,model_high_fast,flow/handoff_timing_model.tcl,HANDOFF_MODE=high HANDOFF_CORNER=fast)

$(HANDOFF_DIR)/finch_dec_low_slow.lib: $(HANDOFF_DIR)/finch_dec_low.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
  flow/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_session,model_low_slow,flow/handoff_timing_model.tcl,HANDOFF_MODE=low HANDOFF_CORNER=slow)

$(HANDOFF_DIR)/finch_dec_low_fast.lib: $(HANDOFF_DIR)/finch_dec_low.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) \
  flow/handoff_timing_model.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_session,model_low_fast,flow/handoff_timing_model.tcl,HANDOFF_MODE=low HANDOFF_CORNER=fast)

# Manifest
handoff_row = printf '%-26s %-36s %s\n'

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@{ \
	  echo "# finch_dec hand-off views, revision $$(git describe --always --dirty)"; \
	  $(handoff_row) finch_dec.gds "GDS from the flow" $(abspath $(HANDOFF_GDS)); \
	  $(handoff_row) finch_dec.lef "abstract LEF" $(abspath $(HANDOFF_DB)); \
	  $(handoff_row) finch_dec.v "scan-inserted netlist" $(abspath $(HANDOFF_DB)); \
	  $(handoff_row) finch_dec_scan_chains.txt "scan chains" $(abspath $(HANDOFF_SCAN_CHAINS)); \
	  $(handoff_row) finch_dec.spef "parasitics" $(abspath $(HANDOFF_SPEF)); \
	  $(handoff_row) finch_dec_high.sdc "constraints, high rate" "constraints/high.sdc, resolved on the database"; \
	  $(handoff_row) finch_dec_low.sdc "constraints, low rate" "constraints/low.sdc, resolved on the database"; \
	  $(handoff_row) finch_dec_shift.sdc "constraints, scan shift" "constraints/shift.sdc, resolved on the database"; \
	  $(handoff_row) finch_dec_high_slow.lib "timing model, high rate, SS" "database, parasitics and finch_dec_high.sdc"; \
	  $(handoff_row) finch_dec_high_fast.lib "timing model, high rate, FF" "database, parasitics and finch_dec_high.sdc"; \
	  $(handoff_row) finch_dec_low_slow.lib "timing model, low rate, SS" "database, parasitics and finch_dec_low.sdc"; \
	  $(handoff_row) finch_dec_low_fast.lib "timing model, low rate, FF" "database, parasitics and finch_dec_low.sdc"; \
	} > $@
	@cat $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)
