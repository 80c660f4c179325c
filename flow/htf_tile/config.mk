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
# It is square because the tile routes on Metal2 to Metal4 alone, with one
# horizontal layer: a core of 1.9 to 1 left Metal3 without room across the
# selection and track-back logic (run R05).
export CORE_AREA = 10.08 11.34 1151.52 1156.68
export DIE_AREA = 0 0 1161.60 1168.02
export REMOVE_ABC_BUFFERS = 1
# The smallest buffer stays out of synthesis and every repair, as at the
# top: the repair at the global route built fanout trees of sg13g2_buf_1
# (2.2 ns in four of them from a cluster result into selection) and a
# chain of six in series (0.76 ns) on a path into a cluster result (run
# R18). The platform adds its own list.
export DONT_USE_CELLS = sg13g2_buf_1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/htf_tile/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/htf_tile/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/htf_tile/pins.tcl
export PDN_TCL = $(FLOW_DIR)/htf_tile/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# The placer spaces cells by a site on each side, so that the repairs after
# it find room beside the cells that they resize or buffer. Without it the
# cluster units' regions filled up, and the legalizer took repaired cells up
# to 62 um away at the global route (run R18).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place.tcl

# Scan chains by clock, stitched after global placement
export SCAN_CHAINS = trg_clk {0 1 2 3 4 5 6 7}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/detail_place.tcl

# Clock tree
# The tree's fanout is held to the Liberty limit of 8. The hook splits off
# the sinks of a leaf that lie over CTS_LEAF_SPAN um from its driver, then
# reads the constraints again against the built tree and repairs.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_LEAF_SPAN = 250
export HOLD_SLACK_MARGIN = 0.05
# The tree's and the global route's repairs aim 0.3 ns above the limit, and
# repair slew and capacitance against 40% of the library's slew limit
# (1.0 ns) and half of each pin's capacitance limit. R20's tile lost 0.51 ns
# from its global route (-0.090 ns) to its detailed route (-0.597 ns), as
# R19's lost 0.39 ns, on paths through size-1 flops and gates whose routed
# nets came to 0.7 to 1.2 ns of slew: a column result driving 195 fF into
# selection and track-back's token copies driving 110 fF.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 60
export CAP_MARGIN = 50
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl

# Routing
# The detailed router is let loose on a global route that still has a few
# dozen overflowing edges in the window's corner (run R06).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Finishing
# Decap cells break the kit's M1.b rule, so fill uses filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

