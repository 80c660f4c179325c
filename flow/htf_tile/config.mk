# htf_tile flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = htf_tile
export DESIGN_NICKNAME = htf_tile

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
export FLOW_DIR = $(PROJECT_DIR)/flow

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(FLOW_DIR)/constraints/htf_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export LIB_FILES = $(SLOW_LIB_FILES)

# Corners
export CORNERS = slow fast

# Floorplan
# The core holds the scan-replaced cell area at 52% (physical design guide).
export CORE_AREA = 10.08 11.34 1562.88 824.04
export DIE_AREA = 0 0 1572.96 835.38
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/htf_tile/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/htf_tile/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/htf_tile/pins.tcl
export PDN_TCL = $(FLOW_DIR)/htf_tile/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place.tcl

# Scan chains by clock, stitched after global placement
export SCAN_CHAINS = trg_clk {0 1 2 3 4 5 6 7}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/detail_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03

# Abstract for the top
export ABSTRACT_SOURCE = 3_place
