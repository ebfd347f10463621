TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = yvetot_tile
export DESIGN_NICKNAME = yvetot_tile

# SOURCES

# A sweep points TILE_RTL_DIR at a scratch copy whose header sets another FFE_TAPS.
TILE_RTL_DIR ?= $(PROJECT_DIR)/rtl
export TILE_RTL_DIR
export VERILOG_FILES = $(sort $(wildcard $(TILE_RTL_DIR)/yvetot_tile*.v)) \
                       $(TILE_RTL_DIR)/yvetot_clock_gate.v \
                       $(TILE_RTL_DIR)/yvetot_lane_buffer.v
export VERILOG_INCLUDE_DIRS = $(TILE_RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/yvetot_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 903.5

# SYNTHESIS

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL ?= 0

# The main blocks keep their hierarchy, so the floorplan finds their cells by name.
export SYNTH_KEEP_MODULES ?= yvetot_tile_window yvetot_tile_products yvetot_tile_filter \
                             yvetot_tile_slicer yvetot_tile_networks yvetot_tile_resolve \
                             yvetot_tile_lms

# CORNERS

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 10

# FLOORPLAN

# Outline, margins and rows as derived in the physical notes.
export TILE_WIDTH = 44.928
export TILE_HEIGHT = 164.16
export TILE_MARGIN_X = 0.54
export TILE_MARGIN_Y = 0.54
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN_X) $(TILE_MARGIN_Y) \
                   $(shell echo "$(TILE_WIDTH) - $(TILE_MARGIN_X)" | bc) \
                   $(shell echo "$(TILE_HEIGHT) - $(TILE_MARGIN_Y)" | bc)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

export TILE_SETUP_TCL = $(TILE_FLOW_DIR)/setup.tcl
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/post_pdn.tcl

# PLACEMENT

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/post_detail_place.tcl
export SKIP_REPORT_METRICS ?= 0

# CLOCK TREE

# ORFS drops SDC_FILE by the clock-tree stage, so the constraints travel under this name.
export TILE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/pre_detail_route.tcl
