# ORFS design configuration for finch_dec

export DESIGN_NAME = finch_dec
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# Sources and constraints
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/finch_dec_pkg.sv $(filter-out %/finch_dec_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PORT_DRIVER_LIB_SLOW)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The SDC drives every input from BUFx4_ASAP7_75t_R, so the RVT buffers are read for timing and never used.
PORT_DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
# LVT comes first, so flops, ties and clock-tree defaults are LVT; SLVT is there for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter-out $(PORT_DRIVER_LIB_SLOW),$(ADDITIONAL_LIBS)) \
                        $(PORT_DRIVER_LIB_FAST)

# Synthesis
# At placement the stock adder map (FAx1, HAxp5) left dclk 94 ps short, while without it dclk met with 84 ps,
# half the SLVT and a smaller area; dropping the generic ABC pass (-noabc) gained nothing here.
export SYNTH_SCRIPT = $(FLOW_DIR)synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export ABC_AREA ?= 0
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_MIN_FLOPS ?= 32

# Floorplan
# floorplan.tcl replaces the stock outline, which CORE_UTILIZATION only seeds, with one sized from the netlist.
# The growth factor covers placement repair (2.6% measured), the clock tree and hold cells.
export FOOTPRINT_TCL = $(FLOW_DIR)floorplan.tcl
export CORE_UTILIZATION = 40
export FLOORPLAN_UTILIZATION = 0.52
# The die, not the core, is the block's outline, and its 2.16 um margins take 0.03 off the core's aspect, so the
# core is sized at 2.04 to keep the die above 2:1.
export FLOORPLAN_ASPECT = 2.04
# The outline held since RTL freeze. Route-1's die of 374.436 x 188.460 um (2.0 core, 1.987 die) was under the 2:1
# outline, so the core was reshaped at the same area: die 377.460 x 186.840 um (2.02:1, 70,525 um2).
export FLOORPLAN_CORE_WIDTH ?= 373.140
export FLOORPLAN_CORE_HEIGHT ?= 182.520
export FLOORPLAN_PLACE_GROWTH ?= 1.06
export FLOORPLAN_CHANNEL_WIDTH ?= 20
export FLOORPLAN_EAST_WIDTH ?= 24
export FLOORPLAN_COEF_FRACTION ?= 0.55
# Distance of the dclk mux west of line-buffer column 0, clear of the column's pin edge
export FLOORPLAN_MUX_SETBACK ?= 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export SCAN_EXCLUDE_PATTERNS ?= *u_clock_mux* *reset_sync*
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Timing-driven placement and repair add buffers without supply connections.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_clock_mux.tcl
# scan_stitch.tcl stitches the sixteen chains by location and ends with the same global_connect.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)connect_supplies.tcl
export PLACE_DENSITY ?= 0.62

# Clock tree
# cts_prepare.tcl builds the tree's top and bottom itself: a leaf cell (clock gate copy, leaf buffer or macro buffer)
# for every group of registers, taps over groups of leaf cells, and a spine of stops from a root buffer beside each
# mux to the taps. The tree builder then builds only the nets below the taps, which the script adds to CTS_ARGS with
# -clk_nets. cts_finish.tcl sizes the leaf cells, lines up the taps with delay cells, reads the constraints again,
# holds the clock nets out of repair and repairs setup and hold. -repair_clock_nets is left out: no net of this tree
# is long, and in full2 it buffered a 140 um leaf net with a signal buffer (wire10654).
# A leaf group spans at most CTS_LEAF_DIAMETER in width plus height, which keeps 16 clock pins under 60 ps of slew.
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_LEAF_FANOUT ?= 16
export CTS_LEAF_DIAMETER ?= 30
export CTS_TAP_SIZE ?= 80
export CTS_TAP_DIAMETER ?= 90
export CTS_PORT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_COLUMN_WIDTH ?= 60
export CTS_REPEAT_DISTANCE ?= 140
export CTS_MAX_SLEW ?= 60
# Drive ladders for sizing the leaf cells to one arrival under each tap
export CTS_LEAF_LADDERS = {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} \
  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# Tap delay cells with their delay at SS in ps, as first measured; the balancing refines the figures as it goes.
export CTS_BALANCE_CELLS = BUFx2_ASAP7_75t_SL 15 HB1xp67_ASAP7_75t_SL 25 HB2xp67_ASAP7_75t_SL 32 \
  HB3xp67_ASAP7_75t_SL 52 HB4xp67_ASAP7_75t_SL 64
export CTS_BALANCE_TOLERANCE ?= 4
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay -obstruction_aware \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN ?= 10

# Global route
# grt_margins.tcl raises the hold margin for the repair at global route, which the extracted wires erode (route-1:
# +10.0 ps at global route, -8.5 ps at FF after extraction). 15 ps, not the 18.5 ps that would cover route-1's worst
# endpoint: on full1's clock-tree database at global route, 3,130 register inputs read under 10 ps of hold slack at
# FF, 6,327 under 15 ps, 12,520 under 20 ps and 17,525 under 25 ps, and with 25 ps the repair had placed 4,841 cells
# in 25 minutes without an end in sight. The slew margin makes repair_design aim 10% under the 320 ps limit, which
# route-1 missed by up to 7 ps after extraction.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_margins.tcl
export GRT_HOLD_SLACK_MARGIN ?= 15
export SLEW_MARGIN ?= 10
# grt_finish.tcl repairs slew, setup and hold once more after the stage's hold repair, whose cells drove long nets
# past the slew limit in full2.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_finish.tcl

# Routing and final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_layers.tcl
export SKIP_REPORT_METRICS ?= 0
