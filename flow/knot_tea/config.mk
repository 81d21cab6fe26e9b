# Knot-TEA top level

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)../..)

export DESIGN_NAME = knot_tea
export DESIGN_NICKNAME = knot_tea
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tea_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/tea_pkg.sv $(PROJECT_DIR)/rtl/tea_lane.sv, $(wildcard $(PROJECT_DIR)/rtl/tea_*.sv)) \
  $(wildcard $(PROJECT_DIR)/rtl/top_*.sv) \
  $(PROJECT_DIR)/rtl/knot_tea.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/knot_tea.func.sdc
export TOP_SDC = $(SDC_FILE)
# The layout is built at the 1.2 GHz grade, whose constraints are tighter than the
# requirements' 1.0 GHz in every functional clock, so one layout serves both grades.
export SPEED_GRADE ?= 1g2

# Hardened lane and SRAM views
LANE_VIEWS ?= $(PROJECT_DIR)/build/tea_lane/results/asap7/tea_lane/base
export ADDITIONAL_LEFS = $(LANE_VIEWS)/tea_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/tea_lane_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# LVT comes first, as in the lane, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# Repairs see the slow and the fast corner, each with the lane and SRAM views of its own.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/tea_lane_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/tea_lane_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# DFFHQx4 has no scan twin, so only DFFHQN flops are allowed, and scan flops come in by swap.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
export ADDER_MAP_FILE =

# Floorplan
# Setup is repaired to 25 ps, 3% of the 1.2 GHz grade's core period. At 50 ps, which release 1.2 took
# to leave a metal fix room on the register read path, the repairs at the grade put SLVT on 11.6% of the
# cells, the clk_core skew at FF rose from 21 to 36 ps after the tree, and the top took 3,104 hold
# buffers. At 25 ps it took 1,933 by global routing against 2,688, with 9.4% SLVT. The read path now
# has two core periods (a multicycle path), which is the room that a metal fix needs. The floorplan's
# own setup repair takes the margin too, so it stands with the floorplan's settings.
export SETUP_SLACK_MARGIN = 25
# The platform resets DONT_USE_CELLS, so it is overridden here. Scan flops stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*
include $(PROJECT_DIR)/flow/strip.mk
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27
export TAPCELL_TCL = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The rows are less than a third full, so a low density spreads the centre's buses around the gaps
# below the SRAM columns, where global routing was tightest.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl
# Spare groups stand on a grid of 28.8 x 9.18 um (34 rows), which puts two rows of groups in the south
# band and a column in three of the five gaps between SRAM columns, clear of the lanes and their channels.
export SPARE_PITCH_X = 28.8
export SPARE_PITCH_Y = 9.18
export SPARE_MARGIN = 2
export SPARE_HALO = 1
export SPARE_CHANNEL = $(TOP_CHANNEL)
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The platform bars every xp cell, the kit's HB delay buffers among them. The repairs take those back,
# because one of them carries the delay of several BUFx2, which halved the hold buffers of the tree's repair.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export POST_CTS_TCL = $(TOP_FLOW_DIR)cts.tcl
# Hold is repaired 12 ps beyond the limit, because each corner is timed alone at sign-off on extracted
# wires, while the repair sees both corners on estimated ones. Release 1.1 repaired to 15 ps and
# sign-off read a hold slack within 0.1 ps of the flow's own (17.4 against 17.5 ps at FF), so 12 ps
# keeps the same safety and saves the buffers that the last 3 ps cost.
export HOLD_SLACK_MARGIN = 12

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)route_layers.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)route_repair.tcl
# The kit's technology file has no antenna rules, so antenna repair finds nothing to mend.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finishing
LANE_GDS ?= $(PROJECT_DIR)/build/tea_lane/final/tea_lane.gds
export ADDITIONAL_GDS = $(LANE_GDS)
