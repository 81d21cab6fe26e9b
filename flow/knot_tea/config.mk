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

# Hardened lane and SRAM views
LANE_VIEWS ?= $(PROJECT_DIR)/build/tea_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/tea_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/tea_lane_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Floorplan
# Eight 56 um lanes with 10 um channels on the M5 pitch and a centre of about 229 um between lanes 3
# and 4. Under the 87 um lanes lies a band of 68 rows, and above them a strip of six rows for the north
# ports' buffers.
export DIE_AREA = 0 0 757.376 107.19
export CORE_AREA = 0 0 757.376 107.19
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 4
