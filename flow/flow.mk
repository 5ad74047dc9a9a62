# Flow targets for finch_dec, included from the project Makefile

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/flow.sdc

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so synthesis must leave it out, and RVT is read only for the port drivers.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  RESULTS_DIR=$(abspath $(FLOW_BUILD))/results \
  LOG_DIR=$(abspath $(FLOW_BUILD))/logs \
  REPORTS_DIR=$(abspath $(FLOW_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(FLOW_BUILD))/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

PLACED_ODB = $(FLOW_BUILD)/results/3_3_place_gp.odb

OPENROAD_FLOW = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: flow-eco flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-final flow-final-from-grt flow-report-placed flow-trial-cts flow-check-clocks flow-clock-phase flow-check-floorplan flow-ci flow-clean
.PHONY: ci-place check-floorplan

# Stages
flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-global-place:
	$(ORFS) $(abspath $(FLOW_BUILD))/results/3_3_place_gp.odb

flow-place:
	$(ORFS) place

flow-cts:
	$(ORFS) cts

flow-grt:
	$(ORFS) grt

flow-final:
	$(ORFS) finish

# Detailed routing to GDS from the present global route, without remaking the earlier stages
flow-final-from-grt:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Timing ECO on the routed database: repair with the extracted wires, route only the changed nets, then the final
# report and GDS of the result under build/eco, and the slack of both databases in every sign-off mode
ECO_BUILD ?= build/eco
ECO_INPUT ?= $(FLOW_BUILD)/results
ECO_SETUP_MARGIN ?= 10
# eco7's route took 8 ps of hold slack at FF from the repair's estimate, so hold aims 15 ps above the limit.
ECO_HOLD_MARGIN ?= 15
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_L
ECO_HOLD_CELL_SETUP ?= 100
# Hold slack in ps below which an endpoint left by the repair gets a delay cell
ECO_HOLD_CELL_SLACK ?= 0
# Clock pins that get a leaf buffer of their own before the repair
ECO_CLOCK_LEAF_PINS ?= u_clock_mux.u_dpll_sync_a/CLK u_clock_mux.u_dpll_sync_b/CLK
ECO_CLOCK_LEAF_CELL ?= BUFx2_ASAP7_75t_SL
# After a repair the stage routes the whole block again from its guides, which takes as much memory as the route
# stage (32.5 GB at eight threads in eco7). ECO_REPAIR=0 passes the routed database through unchanged.
ECO_REPAIR ?= 1
# The stage's session runs with jemalloc where it is installed: glibc's allocator keeps the memory of the router's
# finished workers (runs record 09).
ECO_PRELOAD ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
# The router's result depends on its thread count, so the stage's own count is fixed.
ECO_THREADS ?= 8
ECO_MODES ?= high low shift

ORFS_ECO = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) \
  WORK_HOME=$(abspath $(ECO_BUILD)) \
  RESULTS_DIR=$(abspath $(ECO_BUILD))/results \
  LOG_DIR=$(abspath $(ECO_BUILD))/logs \
  REPORTS_DIR=$(abspath $(ECO_BUILD))/reports \
  OBJECTS_DIR=$(abspath $(ECO_BUILD))/objects \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Clock tap refit (flow/clock_refit.tcl): the dclk taps and the fclk leg are lined up again on the routed database's
# extracted wires, planned in two sessions of their own and applied by the ECO stage before its repair. A side buffer
# takes the taps that need at least CLOCK_REFIT_SIDE_NEED ps of delay off a stop's net. The dclk taps get only the
# delay cells whose rise and fall delays differ least (about 1.5 ps for BUFx2 and HB1xp67 at a sharp input, against
# 12 ps for HB4xp67), since the difference shortens dclk's low phase at every register behind them; the delays given
# are first guesses, which the plan measures again as it goes. ECO_CLOCK_REFIT=0 leaves the taps as they are.
ECO_CLOCK_REFIT ?= 1
CLOCK_REFIT_SIDE_NEED ?= 20
CLOCK_REFIT_TOLERANCE ?= 4
CLOCK_REFIT_SIDE_BUFFER ?= BUFx16f_ASAP7_75t_SL
CLOCK_REFIT_TAP_CELLS ?= BUFx2_ASAP7_75t_SL 22 HB1xp67_ASAP7_75t_SL 36
CLOCK_REFIT_LEG_CELLS ?= BUFx2_ASAP7_75t_SL 22 HB1xp67_ASAP7_75t_SL 30 HB2xp67_ASAP7_75t_SL 45 \
  HB3xp67_ASAP7_75t_SL 58 HB4xp67_ASAP7_75t_SL 66
CLOCK_REFIT_PLAN = $(abspath $(ECO_BUILD))/results/clock_refit_plan.tcl

# Clock trunk rule (flow/eco.tcl): the ECO stage routes the dclk trunk nets at the minimum width and three times the
# minimum spacing. The clock refit and the stage's repair read a copy of the flow's SPEF in which those nets have the
# spaced wires' estimated parasitics (flow/trunk_spef.py); the side buffers' nets are new in the ECO stage and have no
# parasitics there. The estimate halves the capacitance: a trial of the rule (runs record 21) extracted the first east
# stop's net, 87 um on M6 in both routes, at 10.7 fF against 22.2 fF at the minimum spacing, and the same resistance.
# ECO_CLOCK_TRUNK=0 routes the trunk at the minimum spacing, as the flow does.
ECO_CLOCK_TRUNK ?= 1
CLOCK_TRUNK_NETS ?= dclk clock_root_dclk_net clock_stop_dclk_.*_net clock_side_stop_dclk_.*_net
CLOCK_TRUNK_SPEF_NETS ?= dclk clock_root_dclk_net clock_stop_dclk_.*_net
CLOCK_TRUNK_RESISTANCE ?= 1.0
CLOCK_TRUNK_CAPACITANCE ?= 0.5
ECO_SPEF = $(if $(filter 1,$(ECO_CLOCK_TRUNK)),$(abspath $(ECO_BUILD))/results/clock_trunk.spef,$(abspath $(ECO_INPUT))/6_final.spef)

.PHONY: flow-clock-trunk-spef
flow-clock-trunk-spef:
	mkdir -p $(ECO_BUILD)/results
	if [ "$(ECO_CLOCK_TRUNK)" = 1 ]; then \
	  python3 flow/trunk_spef.py $(ECO_INPUT)/6_final.spef $(ECO_SPEF) --resistance $(CLOCK_TRUNK_RESISTANCE) \
	    --capacitance $(CLOCK_TRUNK_CAPACITANCE) $(CLOCK_TRUNK_SPEF_NETS); \
	fi

.PHONY: flow-clock-refit
flow-clock-refit:
	mkdir -p $(ECO_BUILD)/results $(ECO_BUILD)/logs
	CLOCK_REFIT_PHASE=measure CLOCK_REFIT_DB=$(ECO_INPUT)/6_final.odb CLOCK_REFIT_SPEF=$(ECO_SPEF) \
	  CLOCK_REFIT_DATA=$(ECO_BUILD)/results/clock_refit_data.tcl \
	  $(OPENROAD_FLOW) -log $(ECO_BUILD)/logs/7_clock_refit_measure.log flow/clock_refit.tcl > /dev/null
	CLOCK_REFIT_PHASE=plan CLOCK_REFIT_DB=$(ECO_INPUT)/6_final.odb CLOCK_REFIT_DATA=$(ECO_BUILD)/results/clock_refit_data.tcl \
	  CLOCK_REFIT_PLAN=$(CLOCK_REFIT_PLAN) CLOCK_REFIT_SIDE_NEED=$(CLOCK_REFIT_SIDE_NEED) \
	  CLOCK_REFIT_TOLERANCE=$(CLOCK_REFIT_TOLERANCE) CLOCK_REFIT_SIDE_BUFFER=$(CLOCK_REFIT_SIDE_BUFFER) \
	  CLOCK_REFIT_TAP_CELLS="$(CLOCK_REFIT_TAP_CELLS)" CLOCK_REFIT_LEG_CELLS="$(CLOCK_REFIT_LEG_CELLS)" \
	  $(OPENROAD_FLOW) -log $(ECO_BUILD)/logs/7_clock_refit_plan.log flow/clock_refit.tcl > /dev/null
	grep -h '^Clock refit' $(ECO_BUILD)/logs/7_clock_refit_measure.log $(ECO_BUILD)/logs/7_clock_refit_plan.log \
	  > $(ECO_BUILD)/reports/7_clock_refit.txt

flow-eco:
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp -r $(FLOW_BUILD)/objects $(ECO_BUILD)/objects
	$(MAKE) --no-print-directory flow-clock-trunk-spef
	if [ "$(ECO_CLOCK_REFIT)" = 1 ]; then $(MAKE) --no-print-directory flow-clock-refit; fi
	ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SPEF=$(ECO_SPEF) ECO_CLOCK_TRUNK_NETS="$(if $(filter 1,$(ECO_CLOCK_TRUNK)),$(CLOCK_TRUNK_NETS))" \
	  ECO_CLOCK_REFIT_PLAN=$(if $(filter 1,$(ECO_CLOCK_REFIT)),$(CLOCK_REFIT_PLAN)) \
	  ECO_CLOCK_REFIT_TOLERANCE=$(CLOCK_REFIT_TOLERANCE) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_CELL_SETUP=$(ECO_HOLD_CELL_SETUP) \
	  ECO_HOLD_CELL_SLACK=$(ECO_HOLD_CELL_SLACK) \
	  ECO_CLOCK_LEAF_PINS="$(ECO_CLOCK_LEAF_PINS)" ECO_CLOCK_LEAF_CELL=$(ECO_CLOCK_LEAF_CELL) \
	  ECO_REPAIR=$(ECO_REPAIR) LD_PRELOAD=$(ECO_PRELOAD) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	cp $(ECO_BUILD)/results/6_1_fill.sdc $(ECO_BUILD)/results/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory flow-eco-report
	$(MAKE) --no-print-directory flow-eco-vt
	if [ -n "$(ECO_HOLD_SWAPS)" ]; then $(MAKE) --no-print-directory flow-eco-hold; fi

# Setup paths that the route left under the margin get SLVT cells of the same footprint, on the extracted wires.
# The final report then extracts the result again.
ECO_VT_SETUP_MARGIN ?= 5
ECO_VT_HOLD_FLOOR ?= 0

.PHONY: flow-eco-vt
flow-eco-vt:
	ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_FLOOR=$(ECO_VT_HOLD_FLOOR) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=7_eco_vt
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory flow-eco-report

# Hold buffers that get a slower cell of the same footprint on the final database (flow/eco_hold_swap.tcl), as
# INSTANCE:MASTER:NET (the net on its input). hold13473 starts the path from pix_frame_start to u_output.frame_strobe, which clean12's sign-off
# run timed at -5.9 ps of hold in shift at FF; HB2xp67 takes about 7 ps longer there than BUFx2, and both routed
# access points lie on pin shapes that the two cells share (runs record 21).
ECO_HOLD_SWAPS ?= hold13473:HB2xp67_ASAP7_75t_L:pix_frame_start

.PHONY: flow-eco-hold
flow-eco-hold:
	ECO_HOLD_SWAPS="$(ECO_HOLD_SWAPS)" $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_swap.tcl RUN_LOG_NAME_STEM=7_eco_hold
	$(ORFS_ECO) do-6_report do-gds

# Slack before and after the ECO in each sign-off mode and corner, from each database's own extracted SPEF
.PHONY: flow-eco-report
flow-eco-report:
	@for label in before after; do \
	  results=$$([ $$label = before ] && echo $(abspath $(ECO_INPUT)) || echo $(abspath $(ECO_BUILD))/results); \
	  for mode in $(ECO_MODES); do \
	    for corner in slow fast; do \
	      ECO_REPORT_LABEL=$$label ECO_REPORT_DB=$$results/6_final.odb ECO_REPORT_SPEF=$$results/6_final.spef \
	        ECO_REPORT_SDC=$(CURDIR)/constraints/$$mode.sdc ECO_REPORT_CORNER=$$corner \
	        $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
	        RUN_LOG_NAME_STEM=7_eco_report_$${label}_$${mode}_$$corner > /dev/null || exit 1; \
	    done; \
	  done; \
	done; \
	grep -h '^ECO' $(ECO_BUILD)/logs/7_eco.log $(ECO_BUILD)/logs/7_eco_report_*.log | tee $(ECO_BUILD)/reports/7_eco_slack.txt

# Placed figures at the slow corner
flow-report-placed: flow-place
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD_FLOW) -log $(FLOW_BUILD)/logs/report_placed.log flow/report_placed.tcl

# Trial clock tree on a copy of the placed database
flow-trial-cts: flow-place
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(OPENROAD_FLOW) -log $(FLOW_BUILD)/logs/trial_cts.log flow/trial_cts.tcl

# Clock insertion delay and skew on the routed database, in every sign-off mode
CLOCK_CHECK_DB ?= $(FLOW_BUILD)/results/6_final.odb
CLOCK_CHECK_SPEF ?= $(FLOW_BUILD)/results/6_final.spef

flow-check-clocks:
	@failed=0; \
	for mode in high low shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(CLOCK_CHECK_DB) CHECK_SPEF=$(CLOCK_CHECK_SPEF) \
	    $(OPENROAD_FLOW) -log $(FLOW_BUILD)/logs/check_clocks_$$mode.log flow/check_clocks.tcl > /dev/null || failed=1; \
	  grep '^check_clocks' $(FLOW_BUILD)/logs/check_clocks_$$mode.log; \
	done; \
	exit $$failed

# dclk's low phase at every register, by static timing at SS (a measurement; make switching-netlist checks the limit)
flow-clock-phase:
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	PHASE_DB=$(CLOCK_CHECK_DB) PHASE_SPEF=$(CLOCK_CHECK_SPEF) PHASE_OUT=$(FLOW_BUILD)/reports/clock_phase.txt \
	  $(OPENROAD_FLOW) -log $(FLOW_BUILD)/logs/clock_phase.log flow/clock_phase.tcl > /dev/null
	grep '^clock_phase' $(FLOW_BUILD)/logs/clock_phase.log

# Floorplan rules on the placed database (FLOW_DB=... for another one)
flow-check-floorplan:
	FLOW_DB=$${FLOW_DB:-$(PLACED_ODB)} \
	  $(OPENROAD_FLOW) -log $(FLOW_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# Synthesis through global placement, with the constraint, macro and supply checks
flow-ci:
	FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) flow/ci_place.sh

ci-place: flow-ci

check-floorplan: flow-check-floorplan

flow-clean:
	rm -rf $(FLOW_BUILD)
