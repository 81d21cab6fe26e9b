# Lane partition layout settings

export PLATFORM = asap7
export DESIGN_NAME = tea_lane
export VERILOG_FILES ?= rtl/tea_pkg.sv rtl/tea_sync.sv rtl/tea_reset_sync.sv rtl/tea_bank_gate.sv rtl/tea_gated_bank.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/tea_lane.sv
export SDC_FILE = constraints/tea_lane.func.sdc
export LANE_SDC = $(SDC_FILE)
# The layout is built at the 1.2 GHz grade, whose constraints are tighter than the
# requirements' 1.0 GHz in every functional clock, so one layout serves both grades.
export SPEED_GRADE ?= 1g2

# Libraries
# LVT comes first, so flops and clock buffers are LVT, and synthesis mixes in RVT and SLVT by slack.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# DFFHQx4 has no scan twin, so only DFFHQN flops are allowed, and scan flops come in by swap.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
export ADDER_MAP_FILE =

# Floorplan
# Setup is repaired to 10 ps. The floorplan's own setup repair takes the margin too, so it stands with
# the floorplan's settings.
export SETUP_SLACK_MARGIN = 10
# The platform resets DONT_USE_CELLS, so it is overridden here. Scan flops stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG*
export LANE_UTILIZATION = 58
# Spare groups stand on a grid of 13 x 13.77 um (51 rows), so every cell has a spare of each kind
# within 9.5 um, and 2 um inside the core's edge, clear of the pin rows.
export SPARE_PITCH_X = 13
export SPARE_PITCH_Y = 13.77
export SPARE_MARGIN = 2
export SPARE_HALO = 1
include flow/strip.mk
export PRE_FLOORPLAN_TCL = flow/tea_lane/floorplan.tcl
export FOOTPRINT_TCL = flow/tea_lane/pins.tcl
export POST_FLOORPLAN_TCL = flow/tea_lane/scan_swap.tcl
export PDN_TCL = flow/tea_lane/pdn.tcl
export LANE_STRAP_WIDTH = 0.12
export LANE_STRAP_SPACING = 0.072
# Straps stand every 1.8 um, because the lane keeps only 0.5% of static IR drop. An estimate
# on the routed lane read 0.70% with straps every 5.4 um and 0.32% at 1.8 um.
export LANE_STRAP_PITCH = 1.8
export LANE_STRAP_OFFSET = 0.9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/tea_lane/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/tea_lane/place_repair.tcl

# Clock tree
export LAYER_PARASITICS_FILE = flow/tea_lane/wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tea_lane/cts.tcl
# Hold is repaired 20 ps beyond the limit, because routing took about 5 ps of it and a lane's
# hold reads 4 to 6 ps worse in flat timing under the top than alone.
export HOLD_SLACK_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/tea_lane/route_layers.tcl
# The kit's technology file has no antenna rules, so antenna repair finds nothing to mend.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finishing
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
