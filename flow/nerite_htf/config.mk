# nerite_htf flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = nerite_htf
export DESIGN_NICKNAME = nerite_htf

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
TILE_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/htf_tile/$(FLOW_VARIANT)
export FLOW_DIR = $(PROJECT_DIR)/flow

# Synthesis
# The tile enters as a hardened macro, from the views of its placed database.
# Continuous integration synthesizes the top with the tile as a black box
# instead, so that it need not wait for the tile's views.
TILE_SOURCES = htf_tile.v htf_vote.v htf_threshold.v htf_cluster.v htf_select.v htf_trackback.v
TILE_BLACKBOX ?= 0
ifeq ($(TILE_BLACKBOX),1)
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_BLACKBOXES = htf_tile
TILE_VIEWS =
else
export VERILOG_FILES = $(filter-out $(addprefix $(RTL_DIR)/,$(TILE_SOURCES)),$(sort $(wildcard $(RTL_DIR)/*.v)))
TILE_VIEWS = $(TILE_RESULTS)/htf_tile
endif
export SDC_FILE = $(FLOW_DIR)/constraints/nerite_htf.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export LIB_FILES = $(SLOW_LIB_FILES)

# Macros
# The SRAM views come from the run-time copies that the Makefile corrects.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DIR ?= $(PROJECT_DIR)/build/kit
# The top's routers read a copy of the tile's LEF without its Metal4
# obstruction, and the floorplan blocks Metal4 over each tile
# (tile_route_lef.tcl, macro_halo.tcl).
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
TILE_ROUTE_LEF ?= $(if $(TILE_VIEWS),$(KIT_DIR)/htf_tile_route.lef)
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_ROUTE_LEF)
export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/$(SRAM)_slow_1p08V_125C.lib $(addsuffix _slow.lib,$(TILE_VIEWS))
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/$(SRAM)_fast_1p32V_m55C.lib $(addsuffix _fast.lib,$(TILE_VIEWS))
export ADDITIONAL_TYP_LIBS = $(KIT_DIR)/$(SRAM)_typ_1p20V_25C.lib $(addsuffix _typ.lib,$(TILE_VIEWS))
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(if $(TILE_VIEWS),$(TILE_RESULTS)/6_final.gds)

# Corners
export CORNERS = slow fast

# Floorplan
# An L-shaped die, derived from the tile's and the SRAM's views
# (floorplan_plan.tcl). The polygon leaves the notch out, and the floorplan
# adds a placement blockage and an obstruction on every layer over it.
ifneq ($(TILE_VIEWS),)
PLAN = tclsh $(FLOW_DIR)/nerite_htf/floorplan_plan.tcl
export DIE_AREA = $(shell $(PLAN) die $(TILE_RESULTS)/htf_tile.lef $(SRAM_LEF))
export CORE_AREA = $(shell $(PLAN) core $(TILE_RESULTS)/htf_tile.lef $(SRAM_LEF))
endif
export REMOVE_ABC_BUFFERS = 1
# The smallest buffer stays out of synthesis and every repair: the tree
# stage's repair strung 20 sg13g2_buf_1 cells in series on one tile
# control's path (about 2.5 ns), and the reset tree's buf_1 cells drove
# 0.1 pF at 1.3 ns each (run R13). The platform adds its own list.
export DONT_USE_CELLS = sg13g2_buf_1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
# Wire estimates before routing, with signal wires at Metal4's values
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/nerite_htf/set_rc.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/nerite_htf/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/nerite_htf/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/nerite_htf/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/nerite_htf/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/nerite_htf/macro_halo.tcl
export PDN_TCL = $(FLOW_DIR)/nerite_htf/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/nerite_htf/global_place.tcl

# Scan chains by clock, stitched after global placement
export SCAN_CHAINS = trg_clk {32 33 34 35} cfg_clk {36}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/nerite_htf/detail_place.tcl

# Clock tree
# The tiles' clock pins are macro sinks of the tree, which allows for the
# insertion delay that their Liberty views give. Leaves are held to the
# fanout limit of 8.
# The trunk up the east strip and its taps are built first (clock_trunk.tcl),
# and the tree builder then works below the taps. The taps are then
# delayed to the latency of the tiles' registers (clock_balance.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/nerite_htf/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/nerite_htf/clock_balance.tcl

# Routing
# The global route is let through with overflow, so that the detailed
# router and the layout show where the top still lacks room.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/nerite_htf/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# Finishing
# Decap cells break the kit's M1.b rule, so fill uses filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
