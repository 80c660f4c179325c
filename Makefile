# Nerite-HTF build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_DIR)/build
WORK_HOME ?= $(BUILD_DIR)/flow
NUM_CORES ?= 4
RTL_DIR ?= $(PROJECT_DIR)/rtl
FLOW_VARIANT ?= base
PDK_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_DIR ?= $(BUILD_DIR)/kit
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT_DIR)/$(SRAM)_$(corner).lib)

# Each level runs at a fixed thread count, because the flow's results
# repeat exactly only at the same count, and a stage reruns when its
# command line changes.
TILE_CORES ?= 8
TOP_CORES ?= 8
ORFS_WITH = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(1) \
	PROJECT_DIR=$(PROJECT_DIR) RTL_DIR=$(RTL_DIR) FLOW_VARIANT=$(FLOW_VARIANT) KIT_DIR=$(KIT_DIR)
ORFS = $(call ORFS_WITH,$(NUM_CORES))

TILE_CONFIG = $(PROJECT_DIR)/flow/htf_tile/config.mk
TOP_CONFIG = $(PROJECT_DIR)/flow/nerite_htf/config.mk
TILE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/htf_tile/$(FLOW_VARIANT)
TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/nerite_htf/$(FLOW_VARIANT)

.PHONY: all ci ci-function tile tile-synth tile-floorplan tile-place tile-cts tile-route \
	frame-spacing tile-grt tile-eco tile-timing-eco tile-timing-eco2 tile-timing-eco3 tile-timing-eco4 tile-antenna-eco tile-clock-eco tile-antenna-eco2 tile-clock-repair tile-antenna-eco3 tile-finish tile-gds tile-abstract tile-plan-views top top-synth top-floorplan top-place top-cts \
	top-grt top-route top-eco top-short-eco top-timing-eco top-timing-eco2 top-timing-eco3 top-timing-eco4 top-timing-eco5 top-antenna-eco top-antenna-eco2 top-antenna-eco3 top-antenna-eco4 top-timing-eco6 top-antenna-eco5 top-timing-eco7 top-antenna-eco6 top-finish top-gds top-abstract views signoff check-floorplan ci-flow \
	ci-tile ci-top clean-flow

all: views

# Stages
# Each stage runs the flow's steps only when the content of its inputs has
# changed (scripts/stage.sh), because the flow's own rules go by file dates
# and would rerun synthesis after any edit.
STAGE = $(PROJECT_DIR)/scripts/stage.sh
STAMPS = $(BUILD_DIR)/stamps
FLOW_SCRIPTS = $(filter-out %/abstract.tcl,$(sort $(wildcard $(PROJECT_DIR)/flow/common/*.tcl)))
ABSTRACT_TCL = $(PROJECT_DIR)/flow/common/abstract.tcl
# The constraints are inputs of every layout stage, which read them from
# synthesis's copy: a new multicycle path leaves the netlist as it was. So
# are the tile's views at the top, which every stage times the tiles by: a
# new tile view leaves the top's netlist as it was.
TILE_FLOW = $(TILE_CONFIG) $(TILE_SDC) $(FLOW_SCRIPTS) $(sort $(wildcard $(PROJECT_DIR)/flow/htf_tile/*.tcl))
TOP_FLOW = $(TOP_CONFIG) $(TOP_SDC) $(FLOW_SCRIPTS) $(sort $(wildcard $(PROJECT_DIR)/flow/nerite_htf/*.tcl)) \
	$(TOP_TILE_OUTPUTS) $(TILE_ROUTE_LEF)
TILE_RTL = $(addprefix $(RTL_DIR)/,htf_clock_gate.v htf_vote.v htf_threshold.v htf_cluster.v \
	htf_select.v htf_trackback.v htf_tile.v)
TOP_RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
TILE_SDC = $(PROJECT_DIR)/flow/constraints/htf_tile.func.sdc
TOP_SDC = $(PROJECT_DIR)/flow/constraints/nerite_htf.flow.sdc $(PROJECT_DIR)/flow/constraints/nerite_htf.func.sdc
TILE_ORFS = $(call ORFS_WITH,$(TILE_CORES)) DESIGN_CONFIG=$(TILE_CONFIG)
TOP_ORFS = $(call ORFS_WITH,$(TOP_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS)
TILE_OUTPUTS = $(TILE_RESULTS)/htf_tile.lef $(TILE_RESULTS)/htf_tile_slow.lib \
	$(TILE_RESULTS)/htf_tile_typ.lib $(TILE_RESULTS)/htf_tile_fast.lib
TOP_TILE_OUTPUTS = $(TOP_TILE_RESULTS)/htf_tile.lef $(TOP_TILE_RESULTS)/htf_tile_slow.lib \
	$(TOP_TILE_RESULTS)/htf_tile_typ.lib $(TOP_TILE_RESULTS)/htf_tile_fast.lib

# The top's routers read the tile's LEF without its Metal4 obstruction, and
# the top puts its own Metal4 obstruction over each tile (macro_halo.tcl),
# because the global router copies a macro's Metal4 obstruction onto Metal5.
TILE_ROUTE_LEF = $(KIT_DIR)/htf_tile_route.lef

# The tile's hand-off views come from its final database. With
# TILE_ABSTRACT_SOURCE=4_cts they can be written once the tile's tree is
# built, while the tile routes.
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_ABSTRACT_AFTER = $(if $(filter 4_cts,$(TILE_ABSTRACT_SOURCE)),tile-cts,tile-gds)

# The top is laid out against the views of the tile's antenna repair after
# its fourth round (TILE_PLAN_FROM), finished and written in a folder of
# their own (tile-plan-views), and merges the final tile's GDS. Its
# sign-off, flat timing, power and hand-off views read the final tile's
# views. In run R25 the clock and repair rounds that follow moved the views
# by up to 0.071 ns (slow corner, halo_hi_in[15]'s setup and hold and
# cand_data[179]'s clock-to-output), and the top, laid out against the
# earlier views, is timed with the final ones. TILE_PLAN_FROM=
# 5_11_antenna_eco3 lays the top out against the final tile.
TILE_PLAN_FROM ?= 5_7_antenna_eco
TILE_PLAN_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/htf_tile/plan
TOP_TILE_RESULTS = $(if $(filter 5_11_antenna_eco3,$(TILE_PLAN_FROM)),$(TILE_RESULTS),$(TILE_PLAN_RESULTS))

# Tile
tile: tile-abstract

tile-synth:
	$(STAGE) $(STAMPS)/htf_tile-synth "$(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG)" \
		$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth
	$(STAGE) $(STAMPS)/htf_tile-floorplan "$(TILE_RESULTS)/1_2_yosys.v $(TILE_FLOW)" \
		$(TILE_ORFS) do-floorplan

tile-place: tile-floorplan
	$(STAGE) $(STAMPS)/htf_tile-place "$(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW)" \
		$(TILE_ORFS) do-place

tile-cts: tile-place
	$(STAGE) $(STAMPS)/htf_tile-cts "$(TILE_RESULTS)/3_place.odb $(TILE_FLOW)" \
		$(TILE_ORFS) do-cts

# Antennas are repaired after the detailed route. Diodes added at the
# global route, after the timing repair there, left the tile's incremental
# route without room (GRT-0232, run R07).
ROUTE_SETTINGS = SKIP_ANTENNA_REPAIR=1

# Global and detailed routing are separate stages, so that a detailed
# route that stops restarts from the saved global route. Detailed routing
# runs at its own fixed thread count, beside the top's. The tile's detailed
# route stops after 12 iterations: it reached 17 violations after 38
# iterations in 2.2 hours and then made no progress, while its "stubborn"
# iterations ran for over 15 minutes each on one thread (runs R07, R08).
# The violations that remain are listed, for an ECO on the routed database.
TILE_ROUTE_CORES ?= 9
TILE_DRT_ORFS = $(call ORFS_WITH,$(TILE_ROUTE_CORES)) DESIGN_CONFIG=$(TILE_CONFIG)
TILE_ROUTE_SETTINGS = $(ROUTE_SETTINGS) DETAILED_ROUTE_END_ITERATION=12

tile-grt: tile-cts
	$(STAGE) $(STAMPS)/htf_tile-grt "$(TILE_RESULTS)/4_cts.odb $(TILE_FLOW)" \
		$(TILE_ORFS) $(ROUTE_SETTINGS) do-5_1_grt

tile-route: tile-grt
	$(STAGE) $(STAMPS)/htf_tile-route "$(TILE_RESULTS)/5_1_grt.odb $(TILE_FLOW)" \
		$(TILE_DRT_ORFS) $(TILE_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Route repair: the detailed router runs again on the routed database,
# with its own iteration bound, and the finish stage starts from its
# result (flow/common/eco/route_eco.tcl).
ROUTE_ECO_TCL = $(PROJECT_DIR)/flow/common/eco/route_eco.tcl
ECO_ROUTE_ITERATIONS ?= 20
ECO_CORES ?= 4
ECO_RUN = RUN_SCRIPT=$(ROUTE_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) run
TAKE_ECO = $(PROJECT_DIR)/scripts/take_eco.sh

tile-eco: tile-route
	$(STAGE) $(STAMPS)/htf_tile-eco "$(TILE_RESULTS)/5_2_route.odb $(ROUTE_ECO_TCL)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) $(ECO_RUN)

# Timing repair on the routed database: extraction, repair_design and
# repair_timing on its parasitics, placement of the new cells, and the
# detailed router on the nets that changed (flow/common/eco/timing_eco.tcl).
# Each level adds its own edits in flow/LEVEL/eco. The finish stage starts
# from its result.
TIMING_ECO_TCL = $(PROJECT_DIR)/flow/common/eco/timing_eco.tcl $(PROJECT_DIR)/flow/common/eco/extract.tcl \
	$(PROJECT_DIR)/flow/common/eco/legalize.tcl \
	$(PROJECT_DIR)/flow/common/outline.tcl $(PROJECT_DIR)/flow/common/eco/reference_sdc.tcl
TIMING_ECO_CORES ?= 8
ECO_SETUP_MARGIN ?= 0.0
TIMING_ECO_RUN = RUN_SCRIPT=$(firstword $(TIMING_ECO_TCL)) RUN_LOG_NAME_STEM=5_5_timing_eco \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run
TILE_ECO_PRE = $(PROJECT_DIR)/flow/htf_tile/eco/timing_eco_pre.tcl
TOP_ECO_EARLY = $(PROJECT_DIR)/flow/nerite_htf/eco/timing_eco_early.tcl
TOP_ECO_PRE = $(PROJECT_DIR)/flow/nerite_htf/eco/timing_eco_pre.tcl
TOP_ECO_POST = $(PROJECT_DIR)/flow/nerite_htf/eco/timing_eco_post.tcl
TOP_ECO_LOAD = $(PROJECT_DIR)/flow/nerite_htf/eco/rename_wrap.tcl

# The tile's repair leaves its detoured routes alone: their length bound
# put chains of small buffers on paths from the cluster unit into selection
# and took setup from -0.94 to -1.31 ns after the reroute (run R13).
# Every round keeps a resized or new cell in place where its neighbours
# have 1 ns of setup to spare, and undoes a resize that still moves the
# cell over 10 um (flow/common/eco/legalize.tcl, run R19). Rounds 2 and 3
# leave out the repair's own buffering, which stopped R18's second round
# on RSZ-0074, and round 4 buffers by its own hook.
TILE_ECO_PLACE = ECO_YIELD_SLACK=1.0 ECO_MAX_MOVE=10

tile-timing-eco: tile-eco
	$(STAGE) $(STAMPS)/htf_tile-timing-eco "$(TILE_RESULTS)/5_4_eco.odb $(TIMING_ECO_TCL) $(TILE_ECO_PRE)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_PRE_TCL=$(TILE_ECO_PRE) \
		ECO_MAX_WIRE_LENGTH=0 $(TILE_ECO_PLACE) $(TIMING_ECO_RUN)

# A second round of the repair, without the repair's own buffering. It
# starts from the route repair (TILE_ECO2_FROM): the first round took the
# worst path from -0.487 to -0.610 ns in run R19, from -0.597 to -0.805 ns
# in R20 and from -0.399 to -0.728 ns in R21, each on its own extraction.
# In R21 the second round from the route repair did the same: the loss
# comes from the 18 fanout buffers (sg13g2_buf_2) that repair_design puts
# on nets whose antenna diodes took them over 8 loads, sized before their
# nets are routed (one came to drive 421 fF), not from the repair's own
# buffering. TILE_ECO2_FROM=5_5_timing_eco takes the first round.
TILE_ECO2_FROM ?= 5_4_eco
TILE_ECO2_AFTER = $(if $(filter 5_5_timing_eco,$(TILE_ECO2_FROM)),tile-timing-eco,tile-eco)
tile-timing-eco2: $(TILE_ECO2_AFTER)
	$(STAGE) $(STAMPS)/htf_tile-timing-eco2 "$(TILE_RESULTS)/$(TILE_ECO2_FROM).odb $(TIMING_ECO_TCL) $(TILE_ECO_PRE)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_PRE_TCL=$(TILE_ECO_PRE) \
		ECO_MAX_WIRE_LENGTH=0 ECO_INPUT=$(TILE_ECO2_FROM).odb ECO_NAME=5_6_timing_eco2 $(TILE_ECO_PLACE) ECO_SKIP_BUFFERING=1 \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_6_timing_eco2,$(TIMING_ECO_RUN))

# A third round, with a margin on slew and capacitance for the reroute
tile-timing-eco3: tile-timing-eco2
	$(STAGE) $(STAMPS)/htf_tile-timing-eco3 "$(TILE_RESULTS)/5_6_timing_eco2.odb $(TIMING_ECO_TCL) $(TILE_ECO_PRE)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_PRE_TCL=$(TILE_ECO_PRE) \
		ECO_MAX_WIRE_LENGTH=0 ECO_DESIGN_MARGIN=10 ECO_INPUT=5_6_timing_eco2.odb ECO_NAME=5_6_timing_eco3 $(TILE_ECO_PLACE) ECO_SKIP_BUFFERING=1 \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_6_timing_eco3,$(TIMING_ECO_RUN))

# A fourth round buffers the weak drivers on the paths that still miss
# (flow/common/eco/path_buffer.tcl): the repair's buffering finds no
# estimated parasitics on a routed database and fails, and the gates on
# these paths come in one size only (run R13: 5 cells resized in round 3).
PATH_BUFFER_TCL = $(PROJECT_DIR)/flow/common/eco/path_buffer.tcl
TILE_ECO4_PRE = $(PROJECT_DIR)/flow/htf_tile/eco/timing_eco4_pre.tcl
tile-timing-eco4: tile-timing-eco3
	$(STAGE) $(STAMPS)/htf_tile-timing-eco4 "$(TILE_RESULTS)/5_6_timing_eco3.odb $(TIMING_ECO_TCL) $(TILE_ECO_PRE) $(TILE_ECO4_PRE) $(PATH_BUFFER_TCL)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_PRE_TCL=$(TILE_ECO4_PRE) \
		ECO_MAX_WIRE_LENGTH=0 ECO_DESIGN_MARGIN=10 ECO_PATH_SLACK=0.05 ECO_INPUT=5_6_timing_eco3.odb ECO_NAME=5_6_timing_eco4 $(TILE_ECO_PLACE) \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_6_timing_eco4,$(TIMING_ECO_RUN))

# Antenna repair after the timing repair, in a session of its own, since
# the router's antenna round stops on DRT-0352 in the repair's session
ANTENNA_ECO_RUN = RUN_SCRIPT=$(ROUTE_ECO_TCL) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) run

# The antenna repair takes the round that TILE_ANTENNA_FROM names: the
# fourth, which read +0.010 ns setup and +0.051 ns hold on its own
# extraction in run R24. In R21 the fourth took the third round's
# -0.188 ns to -0.052 ns; TILE_ANTENNA_FROM=5_6_timing_eco3 takes the
# third.
TILE_ANTENNA_FROM ?= 5_6_timing_eco4
TILE_ANTENNA_AFTER = $(if $(filter 5_6_timing_eco3,$(TILE_ANTENNA_FROM)),tile-timing-eco3,tile-timing-eco4)
tile-antenna-eco: $(TILE_ANTENNA_AFTER)
	$(STAGE) $(STAMPS)/htf_tile-antenna-eco "$(TILE_RESULTS)/$(TILE_ANTENNA_FROM).odb $(ROUTE_ECO_TCL)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_INPUT=$(TILE_ANTENNA_FROM).odb \
		ECO_NAME=5_7_antenna_eco RUN_LOG_NAME_STEM=5_7_antenna_eco $(ANTENNA_ECO_RUN)

# A clock round on the antenna repair gives each clock buffer over the
# fanout limit copies beside it (flow/htf_tile/eco/clock_fanout.tcl) and
# routes again, with new guides, both nets of each short or spacing
# violation that the antenna repair's router left
# (flow/htf_tile/eco/reroute_shorts.tcl), a clock net among them without
# the tree's non-default rule. It repairs nothing
# (ECO_REPAIR=0). R24's sign-off failed on two leaf buffers of selection's
# rank gate, which drove 16 registers each from the tree stage on, and on
# one Metal2 short between a selection net and a batch clock net that the
# router had left since the route repair. Then its own antenna repair.
TILE_CLOCK_ECO = $(PROJECT_DIR)/flow/htf_tile/eco/clock_fanout.tcl $(PROJECT_DIR)/flow/nerite_htf/eco/clock_edit.tcl
TILE_SHORT_ECO = $(PROJECT_DIR)/flow/htf_tile/eco/reroute_shorts.tcl $(PROJECT_DIR)/flow/nerite_htf/eco/reroute_shorts.tcl
TILE_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/htf_tile/$(FLOW_VARIANT)
tile-clock-eco: tile-antenna-eco
	$(STAGE) $(STAMPS)/htf_tile-clock-eco "$(TILE_RESULTS)/5_7_antenna_eco.odb $(TILE_REPORTS)/5_7_antenna_eco_drc.rpt $(TIMING_ECO_TCL) $(TILE_CLOCK_ECO) $(TILE_SHORT_ECO)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_EDIT_TCL=$(firstword $(TILE_CLOCK_ECO)) \
		ECO_PRE_TCL=$(firstword $(TILE_SHORT_ECO)) ECO_REPAIR=0 CLOCK_MAX_FANOUT=8 ECO_MAX_WIRE_LENGTH=0 \
		ECO_INPUT=5_7_antenna_eco.odb ECO_NAME=5_8_clock_eco $(TILE_ECO_PLACE) \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_8_clock_eco,$(TIMING_ECO_RUN))

tile-antenna-eco2: tile-clock-eco
	$(STAGE) $(STAMPS)/htf_tile-antenna-eco2 "$(TILE_RESULTS)/5_8_clock_eco.odb $(ROUTE_ECO_TCL)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_INPUT=5_8_clock_eco.odb \
		ECO_NAME=5_9_antenna_eco2 RUN_LOG_NAME_STEM=5_9_antenna_eco2 $(ANTENNA_ECO_RUN)

# A repair round after the clock round, with the fourth round's settings
# and path buffering, then its own antenna repair. The copies of the rank
# clock's leaf buffers bring selection's registers their clock earlier,
# and R25's sign-off of the clock round missed setup by 0.006 ns into
# u_select/taken[6], behind an sg13g2_a22oi_1 driving 88 fF at 1.16 ns of
# slew.
tile-clock-repair: tile-antenna-eco2
	$(STAGE) $(STAMPS)/htf_tile-clock-repair "$(TILE_RESULTS)/5_9_antenna_eco2.odb $(TIMING_ECO_TCL) $(TILE_ECO_PRE) $(TILE_ECO4_PRE) $(PATH_BUFFER_TCL)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_PRE_TCL=$(TILE_ECO4_PRE) \
		ECO_MAX_WIRE_LENGTH=0 ECO_DESIGN_MARGIN=10 ECO_PATH_SLACK=0.05 ECO_INPUT=5_9_antenna_eco2.odb ECO_NAME=5_10_clock_repair $(TILE_ECO_PLACE) \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_10_clock_repair,$(TIMING_ECO_RUN))

tile-antenna-eco3: tile-clock-repair
	$(STAGE) $(STAMPS)/htf_tile-antenna-eco3 "$(TILE_RESULTS)/5_10_clock_repair.odb $(ROUTE_ECO_TCL)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TILE_CONFIG) ECO_INPUT=5_10_clock_repair.odb \
		ECO_NAME=5_11_antenna_eco3 RUN_LOG_NAME_STEM=5_11_antenna_eco3 $(ANTENNA_ECO_RUN)

# The tile's finish starts from the last antenna repair. The first version
# of the repair rerouted 1,522 nets, whose new routes detoured, and took
# setup from -1.34 to -2.29 ns (run R10).
tile-finish: tile-antenna-eco3
	$(STAGE) $(STAMPS)/htf_tile-finish "$(TILE_RESULTS)/5_11_antenna_eco3.odb $(TILE_FLOW)" \
		$(TAKE_ECO) $(TILE_RESULTS)/5_11_antenna_eco3.odb $(TILE_ORFS) do-finish

tile-gds: tile-finish
	$(STAGE) $(STAMPS)/htf_tile-gds "$(TILE_RESULTS)/6_final.def $(TILE_FLOW)" \
		$(TILE_ORFS) do-gds

# Write each timing view in a session of its own, so that the fast view
# does not take the slow corner's clock-to-output, and from the mode's own
# constraints less set_driving_cell. The tile's Metal5 holds only its
# straps, so its abstract leaves Metal5 open for the top's routes.
tile-abstract: $(TILE_ABSTRACT_AFTER)
	$(STAGE) $(STAMPS)/htf_tile-abstract "$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_SDC) $(ABSTRACT_TCL) $(TILE_FLOW)" \
		$(MAKE) --no-print-directory abstract-views LEVEL_ORFS="$(TILE_ORFS) ABSTRACT_OPEN_LAYER=Metal5" \
		ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) ABSTRACT_SDC="$(TILE_SDC)"

# The tile's planning views for the top: the finish and views of the
# stage that TILE_PLAN_FROM names, in a folder of their own
PLAN_ORFS = $(TILE_ORFS) FLOW_VARIANT=plan
tile-plan-views: tile-antenna-eco
	$(if $(filter 5_11_antenna_eco3,$(TILE_PLAN_FROM)),@echo "tile-plan-views: the top takes the final views",\
	$(STAGE) $(STAMPS)/htf_tile-plan-views "$(TILE_RESULTS)/$(TILE_PLAN_FROM).odb $(TILE_RESULTS)/5_route.sdc $(TILE_SDC) $(ABSTRACT_TCL) $(TILE_FLOW)" \
		sh -c 'mkdir -p $(TILE_PLAN_RESULTS) && cp $(TILE_RESULTS)/5_route.sdc $(TILE_PLAN_RESULTS)/5_route.sdc && \
		cp $(TILE_RESULTS)/$(TILE_PLAN_FROM).odb $(TILE_PLAN_RESULTS)/5_route.odb && \
		$(PLAN_ORFS) do-finish && \
		$(MAKE) --no-print-directory abstract-views LEVEL_ORFS="$(PLAN_ORFS) ABSTRACT_OPEN_LAYER=Metal5" \
		ABSTRACT_SOURCE=6_final ABSTRACT_SDC="$(TILE_SDC)"')

.PHONY: abstract-views
abstract-views:
	for corner in slow typ fast; do \
		$(LEVEL_ORFS) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			ABSTRACT_SDC="$(ABSTRACT_SDC)" \
			RUN_SCRIPT=$(PROJECT_DIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner run \
			|| exit 1; \
	done

# SRAM views
# The SRAM's Liberty gives A_DOUT a max_capacitance in farads (6.4e-14) on a
# picofarad scale, which stops repair_design (RSZ-0169). The flow reads a
# run-time copy with 0.064 pF.
$(KIT_DIR)/%.lib: $(PDK_LIB_DIR)/%.lib
	mkdir -p $(KIT_DIR)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# Top
top: top-abstract

$(TILE_ROUTE_LEF): $(TILE_RESULTS)/htf_tile.lef $(PROJECT_DIR)/flow/nerite_htf/tile_route_lef.tcl
	mkdir -p $(KIT_DIR)
	tclsh $(PROJECT_DIR)/flow/nerite_htf/tile_route_lef.tcl $< $@

top-synth: tile-plan-views $(SRAM_LIBS) $(TILE_ROUTE_LEF)
	$(STAGE) $(STAMPS)/nerite_htf-synth "$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_OUTPUTS) $(TILE_ROUTE_LEF)" \
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAGE) $(STAMPS)/nerite_htf-floorplan "$(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOW)" \
		$(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(STAMPS)/nerite_htf-place "$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)" \
		$(TOP_ORFS) do-place

# Slew and capacitance are repaired with a margin from the tree stage on
# (clock_balance.tcl): the timing repair buffers no net of one load, and
# nets under the library's 2.5 ns slew limit held the root gates' enables
# 1.97 ns late (run R14).
TOP_REPAIR_SETTINGS = SLEW_MARGIN=50 CAP_MARGIN=20

top-cts: top-place
	$(STAGE) $(STAMPS)/nerite_htf-cts "$(TOP_RESULTS)/3_place.odb $(TOP_FLOW)" \
		$(TOP_ORFS) $(TOP_REPAIR_SETTINGS) do-cts

# The top's global route takes 20 congestion iterations and then repairs
# design and timing on its parasitics. Up to run R13 it skipped the repair:
# with an overflow that could not reach zero, each incremental route after
# a repair ran every congestion iteration again (run R08). Since R14 the
# route has no overflow, and without the repair the diodes at the tiles'
# edges left 319 pins over the slew limit at sign-off. Its hook
# (flow/nerite_htf/route/global_route.tcl) also allows congestion in the
# flow's incremental routes, which drop the flag.
TOP_GRT_TCL = $(PROJECT_DIR)/flow/nerite_htf/route/global_route.tcl
TOP_GRT_SETTINGS = $(ROUTE_SETTINGS) $(TOP_REPAIR_SETTINGS) PRE_GLOBAL_ROUTE_TCL=$(TOP_GRT_TCL) \
	GLOBAL_ROUTE_ARGS="-congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose"

top-grt: top-cts
	$(STAGE) $(STAMPS)/nerite_htf-grt "$(TOP_RESULTS)/4_cts.odb $(TOP_FLOW) $(TOP_GRT_TCL)" \
		$(TOP_ORFS) $(TOP_GRT_SETTINGS) do-5_1_grt

# The top's detailed route stops after 40 iterations, so that a route
# that does not converge ends with its violations written down instead of
# running on for hours. It runs at its own thread count.
TOP_ROUTE_CORES ?= 12
TOP_DRT_ORFS = $(call ORFS_WITH,$(TOP_ROUTE_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS)
TOP_ROUTE_SETTINGS = $(ROUTE_SETTINGS) DETAILED_ROUTE_END_ITERATION=40

top-route: top-grt
	$(STAGE) $(STAMPS)/nerite_htf-route "$(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)" \
		$(TOP_DRT_ORFS) $(TOP_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report's hook releases the notch's obstructions, which the
# flow's report would otherwise fail to delete (ODB-1111).
TOP_FINISH_TCL = $(PROJECT_DIR)/flow/nerite_htf/finish/final_report.tcl

top-eco: top-route
	$(STAGE) $(STAMPS)/nerite_htf-eco "$(TOP_RESULTS)/5_2_route.odb $(ROUTE_ECO_TCL)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) $(ECO_RUN)

# Each round first removes the tree stage's chains of small buffers
# (eco/timing_eco_early.tcl), routes again the nets of the last route's
# shorts and buffers the weak drivers of the missing paths
# (eco/timing_eco_pre.tcl). It leaves detours alone: their length bound
# strung chains of sg13g2_buf_2 on the reset tree and took setup from
# -4.06 to -6.33 ns after the reroute (run R14), as on the tile in R13.
# The finish stage takes them only with TOP_FINISH_FROM=5_7_antenna_eco.
TOP_TIMING_ECO_SETTINGS = ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_EARLY_TCL=$(TOP_ECO_EARLY) ECO_PRE_TCL=$(TOP_ECO_PRE) ECO_POST_TCL=$(TOP_ECO_POST) \
	ECO_PATH_SLACK=0.05 ECO_DESIGN_MARGIN=10 ECO_MAX_WIRE_LENGTH=0
TOP_TIMING_ECO_INPUTS = $(TIMING_ECO_TCL) $(TOP_ECO_EARLY) $(TOP_ECO_PRE) $(PATH_BUFFER_TCL) $(TOP_ECO_POST) $(TOP_ECO_LOAD)

top-timing-eco: top-eco
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco "$(TOP_RESULTS)/5_4_eco.odb $(TOP_TIMING_ECO_INPUTS)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) $(TIMING_ECO_RUN)

# A second round at the top: the first one repairs on the routed nets'
# parasitics, but its new nets are not extracted until it has routed them,
# and the sorter's detours came back (run R10).
top-timing-eco2: top-timing-eco
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco2 "$(TOP_RESULTS)/5_5_timing_eco.odb $(TOP_TIMING_ECO_INPUTS)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) \
		ECO_INPUT=5_5_timing_eco.odb ECO_NAME=5_6_timing_eco2 \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_6_timing_eco2,$(TIMING_ECO_RUN))

# The antenna repair follows the second round (TOP_ANTENNA_FROM); with
# TOP_ANTENNA_FROM=5_5_timing_eco it follows the first. In run R16 the
# first round left setup at -1.167 ns on the feeder's paths through
# fanout buffers of the global route's repair (sg13g2_buf_2 driving
# 0.3 pF each), which the second round buffers and sizes.
TOP_ANTENNA_FROM ?= 5_6_timing_eco2
TOP_ANTENNA_AFTER = $(if $(filter 5_5_timing_eco,$(TOP_ANTENNA_FROM)),top-timing-eco,top-timing-eco2)
top-antenna-eco: $(TOP_ANTENNA_AFTER)
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco "$(TOP_RESULTS)/$(TOP_ANTENNA_FROM).odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=$(TOP_ANTENNA_FROM).odb ECO_NAME=5_7_antenna_eco \
		RUN_LOG_NAME_STEM=5_7_antenna_eco $(ANTENNA_ECO_RUN)

# A third round on the antenna repair's result, with a setup margin of
# 0.2 ns, then its own antenna repair. In run R16 the second round read
# +0.055 ns on its own extraction, and sign-off -0.110 ns at three of the
# readout's endpoints behind ro_ready. The finish takes them with
# TOP_FINISH_FROM=5_9_antenna_eco2.
TOP_ECO3_MARGIN ?= 0.2
top-timing-eco3: top-antenna-eco
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco3 "$(TOP_RESULTS)/5_7_antenna_eco.odb $(TOP_TIMING_ECO_INPUTS)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) \
		ECO_INPUT=5_7_antenna_eco.odb ECO_NAME=5_8_timing_eco3 \
		$(subst ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(TOP_ECO3_MARGIN),$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_8_timing_eco3,$(TIMING_ECO_RUN)))

top-antenna-eco2: top-timing-eco3
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco2 "$(TOP_RESULTS)/5_8_timing_eco3.odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=5_8_timing_eco3.odb ECO_NAME=5_9_antenna_eco2 \
		RUN_LOG_NAME_STEM=5_9_antenna_eco2 $(ANTENNA_ECO_RUN)

# A fourth round on the third round's antenna repair, with the mode's SDC
# read again on the routed clock (ECO_ROUTED_SDC=1, eco/reference_sdc.tcl)
# and the clock and drive edits of eco/clock_eco_r25.tcl: the sorter's port
# registers toward the mean arrival, buffers up the tiles' scan_mode pins,
# and a copy beside each driver that the timer finds over the fanout limit
# and a stronger driver at each SRAM pin over the slew limit. The round routes
# the edits and repairs nothing (ECO_REPAIR=0): the fifth round repairs on
# their extracted routes. In R23 a round that repaired in the same session
# as the edits, on nets that had lost or gained sinks and still carried
# their old parasitics or none, inserted 421 hold buffers, one of them of
# 1.18 ns on ro_ready, and ended at -0.947 ns into the readout's reserved[]
# on its own extraction. Then its own antenna repair. The finish takes
# them with TOP_FINISH_FROM=5_11_antenna_eco3.
# The round also gives the paths into the tiles the setup margin by which
# the tiles' views read them optimistically (eco/tile_view_margin.tcl).
# With ECO_REPEAT=1 (TOP_ECO4_REPEAT=1 here) it also puts repeaters halfway
# along the long wires of the paths that still miss
# (common/eco/path_repeater.tcl). In run R17 that took the worst path into
# tile 0 from -0.307 to -0.396 ns on the round's own extraction: its wires
# cross tiles 1 and 2 on Metal5, and the repeaters can only stand at the
# tiles' edges. It is left out.
TOP_ECO4_REPEAT ?=
TOP_CLOCK_ECO = $(PROJECT_DIR)/flow/nerite_htf/eco/clock_eco_r25.tcl $(PROJECT_DIR)/flow/nerite_htf/eco/clock_edit.tcl
TOP_VIEW_MARGIN = $(PROJECT_DIR)/flow/nerite_htf/eco/tile_view_margin.tcl
TOP_ECO4_MARGIN ?= 0.05
top-timing-eco4: top-antenna-eco2
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco4 "$(TOP_RESULTS)/5_9_antenna_eco2.odb $(TOP_TIMING_ECO_INPUTS) $(TOP_CLOCK_ECO) $(TOP_VIEW_MARGIN)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) ECO_ROUTED_SDC=1 ECO_EDIT_TCL=$(firstword $(TOP_CLOCK_ECO)) ECO_SDC_TCL=$(TOP_VIEW_MARGIN) ECO_REPAIR=0 \
		$(if $(TOP_ECO4_REPEAT),ECO_REPEAT=1) ECO_INPUT=5_9_antenna_eco2.odb ECO_NAME=5_10_timing_eco4 \
		$(subst ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(TOP_ECO4_MARGIN),$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_10_timing_eco4,$(TIMING_ECO_RUN)))

top-antenna-eco3: top-timing-eco4
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco3 "$(TOP_RESULTS)/5_10_timing_eco4.odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=5_10_timing_eco4.odb ECO_NAME=5_11_antenna_eco3 \
		RUN_LOG_NAME_STEM=5_11_antenna_eco3 $(ANTENNA_ECO_RUN)

# A fifth round on the fourth round's antenna repair, with the SDC read
# again on the routed clock and the view margin as in round 4. Before the
# repair it makes the hold buffers on the paths below 0.15 ns buffers where
# hold allows (flow/common/eco/hold_cells.tcl): sign-off read round 4 at
# -0.058 ns from ro_ready into ro_data[37] through two delay cells of 0.36
# and 0.57 ns, with 0.48 and 0.52 ns of hold to spare (run R17). Then its
# own antenna repair; the finish takes them with
# TOP_FINISH_FROM=5_13_antenna_eco4.
TOP_HOLD_CELLS = $(PROJECT_DIR)/flow/common/eco/hold_cells.tcl
TOP_ECO5_MARGIN ?= 0.05
top-timing-eco5: top-antenna-eco3
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco5 "$(TOP_RESULTS)/5_11_antenna_eco3.odb $(TOP_TIMING_ECO_INPUTS) $(TOP_HOLD_CELLS) $(TOP_VIEW_MARGIN)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) ECO_ROUTED_SDC=1 ECO_EDIT_TCL=$(TOP_HOLD_CELLS) ECO_SDC_TCL=$(TOP_VIEW_MARGIN) \
		ECO_HOLD_CELL_SLACK=0.15 ECO_INPUT=5_11_antenna_eco3.odb ECO_NAME=5_12_timing_eco5 \
		$(subst ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(TOP_ECO5_MARGIN),$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_12_timing_eco5,$(TIMING_ECO_RUN)))

top-antenna-eco4: top-timing-eco5
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco4 "$(TOP_RESULTS)/5_12_timing_eco5.odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=5_12_timing_eco5.odb ECO_NAME=5_13_antenna_eco4 \
		RUN_LOG_NAME_STEM=5_13_antenna_eco4 $(ANTENNA_ECO_RUN)

# A sixth round on the fifth round's antenna repair, with the edits of
# eco/skew_eco_r25.tcl, which name the cells of run R25's layout: R25's
# sign-off of the fifth round read the port skew at 0.723 ns against 0.5
# (the feeder's input registers up to 0.64 ns early, two chain ends of
# u_seg_ring's read_data and the readout's ro_data up to 0.75 ns late), the
# A_CLK slew of u_seg_ring's bank 1 at 0.79 ns against 0.60 behind the
# fourth round's copy of clock_retap_3 and 0.6 mm of its wire, and three
# pins over their capacitance limit. Like the fourth round it routes the
# edits and repairs nothing; the seventh round repairs on their extracted
# routes as the fifth does, with the tiles' view margin raised to 0.55 ns
# (eco/tile_view_margin_r25.tcl). Each has its own antenna repair, and the
# finish takes the last (TOP_FINISH_FROM=5_17_antenna_eco6).
TOP_SKEW_ECO = $(PROJECT_DIR)/flow/nerite_htf/eco/skew_eco_r25.tcl $(PROJECT_DIR)/flow/nerite_htf/eco/clock_edit.tcl
top-timing-eco6: top-antenna-eco4
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco6 "$(TOP_RESULTS)/5_13_antenna_eco4.odb $(TOP_TIMING_ECO_INPUTS) $(TOP_SKEW_ECO) $(TOP_VIEW_MARGIN)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) ECO_ROUTED_SDC=1 ECO_EDIT_TCL=$(firstword $(TOP_SKEW_ECO)) ECO_SDC_TCL=$(TOP_VIEW_MARGIN) ECO_REPAIR=0 \
		ECO_INPUT=5_13_antenna_eco4.odb ECO_NAME=5_14_timing_eco6 \
		$(subst ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(TOP_ECO4_MARGIN),$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_14_timing_eco6,$(TIMING_ECO_RUN)))

top-antenna-eco5: top-timing-eco6
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco5 "$(TOP_RESULTS)/5_14_timing_eco6.odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=5_14_timing_eco6.odb ECO_NAME=5_15_antenna_eco5 \
		RUN_LOG_NAME_STEM=5_15_antenna_eco5 $(ANTENNA_ECO_RUN)

TOP_VIEW_MARGIN7 = $(PROJECT_DIR)/flow/nerite_htf/eco/tile_view_margin_r25.tcl
top-timing-eco7: top-antenna-eco5
	$(STAGE) $(STAMPS)/nerite_htf-timing-eco7 "$(TOP_RESULTS)/5_15_antenna_eco5.odb $(TOP_TIMING_ECO_INPUTS) $(TOP_HOLD_CELLS) $(TOP_VIEW_MARGIN) $(TOP_VIEW_MARGIN7)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		$(TOP_TIMING_ECO_SETTINGS) ECO_ROUTED_SDC=1 ECO_EDIT_TCL=$(TOP_HOLD_CELLS) ECO_SDC_TCL=$(TOP_VIEW_MARGIN7) \
		ECO_HOLD_CELL_SLACK=0.15 ECO_INPUT=5_15_antenna_eco5.odb ECO_NAME=5_16_timing_eco7 \
		$(subst ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(TOP_ECO5_MARGIN),$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_16_timing_eco7,$(TIMING_ECO_RUN)))

top-antenna-eco6: top-timing-eco7
	$(STAGE) $(STAMPS)/nerite_htf-antenna-eco6 "$(TOP_RESULTS)/5_16_timing_eco7.odb $(ROUTE_ECO_TCL) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_INPUT=5_16_timing_eco7.odb ECO_NAME=5_17_antenna_eco6 \
		RUN_LOG_NAME_STEM=5_17_antenna_eco6 $(ANTENNA_ECO_RUN)

# A round that only routes again the nets of the route repair's last
# shorts, with new guides (eco/reroute_shorts.tcl), and repairs nothing.
# The route repair of run R15 left one Metal5 short in the channel between
# tiles 2 and 3 after 20 iterations; this round routed its two nets again
# and ended with 10 Metal5 shorts there, 8 of them on one long net
# (net17008). TOP_SHORT_NETS names the nets to route again instead: the
# short's other net alone, so that the long one keeps its route, ended with
# 6 shorts there. Neither is taken.
TOP_SHORT_NETS ?= u_seg_ring/net17781
TOP_SHORT_ECO = $(PROJECT_DIR)/flow/nerite_htf/eco/reroute_shorts.tcl
top-short-eco: top-eco
	$(STAGE) $(STAMPS)/nerite_htf-short-eco "$(TOP_RESULTS)/5_4_eco.odb $(TIMING_ECO_TCL) $(TOP_SHORT_ECO) $(TOP_ECO_LOAD)" \
		$(call ORFS_WITH,$(TIMING_ECO_CORES)) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TOP_TILE_RESULTS) \
		ECO_LOAD_TCL=$(TOP_ECO_LOAD) ECO_PRE_TCL=$(TOP_SHORT_ECO) ECO_REPAIR=0 ECO_MAX_WIRE_LENGTH=0 \
		$(if $(TOP_SHORT_NETS),ECO_REROUTE_NETS="$(TOP_SHORT_NETS)") \
		ECO_INPUT=5_4_eco.odb ECO_NAME=5_5_short_eco \
		$(subst RUN_LOG_NAME_STEM=5_5_timing_eco,RUN_LOG_NAME_STEM=5_5_short_eco,$(TIMING_ECO_RUN))

# The top's finish takes the antenna repair after the seventh timing
# repair round (run R25). TOP_FINISH_FROM=5_13_antenna_eco4 takes the one
# after the fifth (run R17: setup +0.094 ns and hold +0.024 ns at
# sign-off, every clock and electrical limit met). R16 took the antenna repair after the
# second round (setup from -1.055 to +0.055 ns on their own extraction,
# -0.110 ns at sign-off). Up to run R15 it took the route repair instead,
# since the rounds of R11 and R14 had left shorts and antenna nets after
# their reroute. TOP_FINISH_FROM=5_7_antenna_eco takes R16's choice.
# TOP_FINISH_FROM=5_4_eco takes the route repair, and
# TOP_FINISH_FROM=5_5_short_eco the round that only routes the shorts again.
TOP_FINISH_FROM ?= 5_17_antenna_eco6
TOP_FINISH_AFTER = $(if $(filter 5_4_eco,$(TOP_FINISH_FROM)),top-eco,$(if $(filter 5_5_short_eco,$(TOP_FINISH_FROM)),top-short-eco,$(if $(filter 5_9_antenna_eco2,$(TOP_FINISH_FROM)),top-antenna-eco2,$(if $(filter 5_11_antenna_eco3,$(TOP_FINISH_FROM)),top-antenna-eco3,$(if $(filter 5_13_antenna_eco4,$(TOP_FINISH_FROM)),top-antenna-eco4,$(if $(filter 5_17_antenna_eco6,$(TOP_FINISH_FROM)),top-antenna-eco6,top-antenna-eco))))))
top-finish: $(TOP_FINISH_AFTER)
	$(STAGE) $(STAMPS)/nerite_htf-finish "$(TOP_RESULTS)/$(TOP_FINISH_FROM).odb $(TOP_FLOW) $(TOP_FINISH_TCL) $(TOP_ECO_LOAD)" \
		$(TAKE_ECO) $(TOP_RESULTS)/$(TOP_FINISH_FROM).odb $(TOP_ORFS) PRE_FINAL_REPORT_TCL=$(TOP_FINISH_TCL) do-finish

top-gds: top-finish tile-gds
	$(STAGE) $(STAMPS)/nerite_htf-gds "$(TOP_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds $(TOP_FLOW)" \
		$(TOP_ORFS) TILE_RESULTS=$(TILE_RESULTS) do-gds

# The top's views come from its functional constraints with scan held off,
# and its abstract leaves TopMetal2 to the chip.
TOP_VIEW_SDC = $(PROJECT_DIR)/flow/constraints/nerite_htf.func.sdc $(PROJECT_DIR)/flow/constraints/nerite_htf.func_mode.sdc

top-abstract: top-gds
	$(STAGE) $(STAMPS)/nerite_htf-abstract "$(TOP_RESULTS)/6_final.odb $(TOP_VIEW_SDC) $(ABSTRACT_TCL) $(TOP_FLOW)" \
		$(MAKE) --no-print-directory abstract-views LEVEL_ORFS="$(TOP_ORFS) TILE_RESULTS=$(TILE_RESULTS) ABSTRACT_OPEN_LAYER=TopMetal2" \
		ABSTRACT_SOURCE=6_final ABSTRACT_SDC="$(TOP_VIEW_SDC)"

# Hand-off views
# GDS, LEF, Liberty at the slow and fast corners, the netlist, SPEF at both
# corners and the constraints of each mode, for each level, under
# build/handoff, with their SHA-256 in MANIFEST.sha256. With
# VIEWS_RECORD=FILE the new manifest is compared with a recorded one.
HANDOFF = $(BUILD_DIR)/handoff
VIEWS_MANIFEST = $(PROJECT_DIR)/scripts/views/manifest.py
VIEWS_RECORD ?=

.PHONY: tile-views top-views views-readback

views: tile-views top-views
	python3 $(VIEWS_MANIFEST) write $(HANDOFF)
	$(if $(VIEWS_RECORD),python3 $(VIEWS_MANIFEST) compare $(HANDOFF) $(VIEWS_RECORD))
	@echo "views: written to $(HANDOFF)"

# Read the views back as a user would: the tile's LEF and Liberty placed and
# timed in the top against flat timing, and a picture of the top's LEF
READBACK_OUT ?= $(BUILD_DIR)/views_readback
views-readback: $(SRAM_LIBS)
	mkdir -p $(READBACK_OUT)
	klayout -b -r $(PROJECT_DIR)/scripts/views/lef_picture.py -rd lef=$(HANDOFF)/nerite_htf/nerite_htf.lef \
		-rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef -rd picture=$(READBACK_OUT)/nerite_htf_lef.png
	OUT=$(READBACK_OUT) HANDOFF=$(HANDOFF) TOP_DEF=$(TOP_RESULTS)/6_final.def \
		LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" \
		SDC_FUNC="$(PROJECT_DIR)/flow/constraints/nerite_htf.func.sdc $(PROJECT_DIR)/flow/constraints/nerite_htf.func_mode.sdc" \
		tclsh $(PROJECT_DIR)/scripts/views/readback.tcl

tile-views: tile-gds tile-abstract
	$(MAKE) --no-print-directory copy-views LEVEL=htf_tile

top-views: top-gds top-abstract
	$(MAKE) --no-print-directory copy-views LEVEL=nerite_htf

# Copy one level's views, and the files that its sign-off reads
.PHONY: copy-views
copy-views:
	rm -rf $(HANDOFF)/$(LEVEL)
	mkdir -p $(HANDOFF)/$(LEVEL) $(BUILD_DIR)/$(LEVEL)
	cd $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT) && \
		cp 6_final.gds $(LEVEL).lef $(LEVEL)_slow.lib $(LEVEL)_typ.lib $(LEVEL)_fast.lib \
			6_final.v 6_final_slow.spef 6_final_fast.spef $(HANDOFF)/$(LEVEL)/ && \
		cp 1_2_yosys.v $(BUILD_DIR)/$(LEVEL)/1_synth.v && \
		cp 6_final.odb 6_final.gds $(BUILD_DIR)/$(LEVEL)/
	cp $(filter-out %.flow.sdc,$(wildcard $(PROJECT_DIR)/flow/constraints/$(LEVEL).*.sdc)) $(HANDOFF)/$(LEVEL)/

# Sign-off
# The signoff command judges each level, the tile first, since the top
# reads the tile's run. The project's own scripts then cover the targets
# that the command does not measure.
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TILE_FINAL_ODB ?= $(TILE_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_RESULTS)/6_final.odb
CHECKS_DIR = $(BUILD_DIR)/checks

.PHONY: signoff-levels own-checks scan-shift xcheck xcheck-rtl gate-share cluster-wide power

signoff: signoff-levels own-checks

signoff-levels: views
	signoff run signoff/htf_tile.toml -j $(NUM_CORES)
	signoff run signoff/nerite_htf.toml -j $(NUM_CORES)

# The tile alone, once its views exist
.PHONY: signoff-tile
signoff-tile: tile-views
	signoff run signoff/htf_tile.toml -j $(NUM_CORES)

# Run every own check, then fail if any failed
OWN_CHECKS = scan-shift xcheck gate-share cluster-wide power targets
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# The statement of work's cluster rule, on its own bench
# It fails on the bounded rule of the design review (DR-16) and is listed
# in signoff/pending.
cluster-wide:
	signoff run signoff/htf_tile.toml -D design=htf_tile_wide --only design,bench -j $(NUM_CORES) \
		--out $(BUILD_DIR)/cluster_wide/htf_tile
	signoff run signoff/nerite_htf.toml -D design=nerite_htf_wide --only design,bench -j $(NUM_CORES) \
		--out $(BUILD_DIR)/cluster_wide/nerite_htf

scan-shift:
	python3 $(PROJECT_DIR)/scripts/scan_shift/scan_shift.py --level htf_tile \
		--tile $(TILE_NETLIST) --out $(CHECKS_DIR)/scan_shift/htf_tile
	python3 $(PROJECT_DIR)/scripts/scan_shift/scan_shift.py --level nerite_htf \
		--tile $(TILE_NETLIST) --top $(TOP_NETLIST) --out $(CHECKS_DIR)/scan_shift/nerite_htf

# The frame-spacing assertion behind selection's multicycle paths, seen to
# pass on legal spacing and to stop on frames two cycles apart
frame-spacing:
	sh $(PROJECT_DIR)/scripts/spacing/frame_spacing.sh $(CHECKS_DIR)/frame_spacing

xcheck-rtl:
	python3 $(PROJECT_DIR)/scripts/xcheck/xcheck.py --rtl --out $(CHECKS_DIR)/xcheck/rtl

xcheck:
	python3 $(PROJECT_DIR)/scripts/xcheck/xcheck.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST) \
		--out $(CHECKS_DIR)/xcheck/netlist

gate-share:
	TILE_ODB=$(TILE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) openroad -no_init -no_splash -exit -threads 2 \
		$(PROJECT_DIR)/scripts/gate_share.tcl

# Flat timing and the other targets
# Both read the netlists and the per-corner parasitics that each level's
# sign-off run extracted, and the IR figures from its report.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
TOP_SIGNOFF = $(SIGNOFF_OUT)/nerite_htf
TILE_SIGNOFF = $(SIGNOFF_OUT)/htf_tile
LIBS_SLOW = $(PDK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/$(SRAM)_slow_1p08V_125C.lib
LIBS_FAST = $(PDK_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_DIR)/$(SRAM)_fast_1p32V_m55C.lib
FLAT_TIMING_OUT ?= $(BUILD_DIR)/flat_timing
TARGETS_OUT ?= $(BUILD_DIR)/targets

.PHONY: flat-timing targets flat-timing-estimate

flat-timing: $(SRAM_LIBS)
	OUT=$(FLAT_TIMING_OUT) \
	TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	TOP_SPEF_SLOW=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef TOP_SPEF_FAST=$(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	TILE_SPEF_SLOW=$(TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef TILE_SPEF_FAST=$(TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" \
	SDC_FUNC="$(PROJECT_DIR)/flow/constraints/nerite_htf.func.sdc $(PROJECT_DIR)/flow/constraints/nerite_htf.func_mode.sdc" \
	SDC_SHIFT=$(PROJECT_DIR)/flow/constraints/nerite_htf.shift.sdc \
	TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF)/report.json TILE_SIGNOFF_REPORT=$(TILE_SIGNOFF)/report.json \
	tclsh $(PROJECT_DIR)/scripts/flat_timing/flat_timing.tcl

targets: flat-timing
	OUT=$(TARGETS_OUT) \
	TILE_FLOORPLAN_ODB=$(TILE_RESULTS)/2_1_floorplan.odb TILE_PLACED_ODB=$(TILE_RESULTS)/3_place.odb \
	TILE_ODB=$(BUILD_DIR)/htf_tile/6_final.odb TOP_ODB=$(BUILD_DIR)/nerite_htf/6_final.odb \
	TILE_LIMITS=$(PROJECT_DIR)/signoff/htf_tile.limits.toml TOP_LIMITS=$(PROJECT_DIR)/signoff/nerite_htf.limits.toml \
	TILE_SIGNOFF_REPORT=$(TILE_SIGNOFF)/report.json TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF)/report.json \
	TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	TILE_SPEF_SLOW=$(TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef TILE_SPEF_FAST=$(TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" TILE_SDC=$(PROJECT_DIR)/flow/constraints/htf_tile.func.sdc \
	TILE_LIB_SLOW=$(TILE_RESULTS)/htf_tile_slow.lib TILE_LIB_FAST=$(TILE_RESULTS)/htf_tile_fast.lib \
	FLAT_TIMING=$(FLAT_TIMING_OUT) \
	tclsh $(PROJECT_DIR)/scripts/targets/targets.tcl

# Before routing, estimates from the databases after the tree
flat-timing-estimate: $(SRAM_LIBS)
	OUT=$(BUILD_DIR)/flat_timing_estimate TOP_ODB=$(TOP_RESULTS)/4_cts.odb TILE_ODB=$(TILE_RESULTS)/4_cts.odb \
	RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" \
	SDC_FUNC="$(PROJECT_DIR)/flow/constraints/nerite_htf.func.sdc $(PROJECT_DIR)/flow/constraints/nerite_htf.func_mode.sdc" \
	SDC_SHIFT=$(PROJECT_DIR)/flow/constraints/nerite_htf.shift.sdc \
	tclsh $(PROJECT_DIR)/scripts/flat_timing/flat_timing.tcl

# Workload power
# Standard-cell power at 0%, 8% and 30% segment occupancy from gate-level
# activity on the final netlists of both levels. Without SPEF the
# parasitics are placement estimates, and the figures are marked so.
POWER_DIR = $(BUILD_DIR)/power
POWER_STAGE ?= 6_final
POWER_TILE_ODB ?= $(TILE_RESULTS)/$(POWER_STAGE).odb
POWER_TOP_ODB ?= $(TOP_RESULTS)/$(POWER_STAGE).odb
POWER_TILE_SPEF ?= $(wildcard $(TILE_RESULTS)/$(POWER_STAGE).spef)
POWER_TOP_SPEF ?= $(wildcard $(TOP_RESULTS)/$(POWER_STAGE).spef)
POWER_OPENROAD = openroad -no_init -no_splash -exit -threads 2

power:
	mkdir -p $(POWER_DIR)
	ODB=$(POWER_TILE_ODB) NETLIST=$(POWER_DIR)/htf_tile.v $(POWER_OPENROAD) $(PROJECT_DIR)/scripts/power/write_netlist.tcl
	ODB=$(POWER_TOP_ODB) NETLIST=$(POWER_DIR)/nerite_htf.v $(POWER_OPENROAD) $(PROJECT_DIR)/scripts/power/write_netlist.tcl
	python3 $(PROJECT_DIR)/scripts/power/gate_sim.py --top $(POWER_DIR)/nerite_htf.v --tile $(POWER_DIR)/htf_tile.v --out $(POWER_DIR)
	LEVEL=htf_tile ODB=$(POWER_TILE_ODB) SPEF="$(POWER_TILE_SPEF)" WORK=$(POWER_DIR) $(POWER_OPENROAD) $(PROJECT_DIR)/scripts/power/level_power.tcl
	LEVEL=nerite_htf ODB=$(POWER_TOP_ODB) SPEF="$(POWER_TOP_SPEF)" TILE_LIB=$(TILE_RESULTS)/htf_tile_typ.lib WORK=$(POWER_DIR) $(POWER_OPENROAD) $(PROJECT_DIR)/scripts/power/level_power.tcl
	python3 $(PROJECT_DIR)/scripts/power/check_power.py --work $(POWER_DIR)

# Floorplan and scan targets
LEVEL ?= htf_tile
ODB ?= $(WORK_HOME)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)/3_place.odb
check-floorplan:
	LEVEL=$(LEVEL) ODB=$(ODB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		$(PROJECT_DIR)/scripts/check_floorplan.tcl

# Continuous integration
# The tile runs through global placement and the top through synthesis,
# with the tile as a black box. Both are held to their constraints and the
# tile to its floorplan, then judged by the early sign-off run.
CI_HOME = $(BUILD_DIR)/ci
CI_TILE = $(CI_HOME)/results/ihp-sg13g2/htf_tile/base
CI_TOP = $(CI_HOME)/results/ihp-sg13g2/nerite_htf/base
STDCELL_SLOW = $(PDK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

ci-flow:
	rm -rf $(CI_HOME)
	$(MAKE) -j2 ci-tile ci-top
	@echo "ci-flow: passed"

ci-tile:
	$(ORFS) WORK_HOME=$(CI_HOME) DESIGN_CONFIG=$(TILE_CONFIG) floorplan
	$(ORFS) WORK_HOME=$(CI_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func shift; do \
		ODB=$(CI_TILE)/3_3_place_gp.odb LIB_FILES="$(STDCELL_SLOW)" \
		SDC_FILE=$(PROJECT_DIR)/flow/constraints/htf_tile.$$mode.sdc \
		openroad -no_init -no_splash -exit -threads 2 $(PROJECT_DIR)/flow/common/check_place.tcl || exit 1; \
	done
	LEVEL=htf_tile ODB=$(CI_TILE)/3_3_place_gp.odb openroad -no_init -no_splash -exit -threads 2 \
		$(PROJECT_DIR)/scripts/check_floorplan.tcl
	signoff run signoff/htf_tile.toml --early $(CI_TILE)/3_3_place_gp.odb

ci-top: $(SRAM_LIBS)
	$(ORFS) WORK_HOME=$(CI_HOME) DESIGN_CONFIG=$(TOP_CONFIG) TILE_BLACKBOX=1 $(CI_TOP)/1_2_yosys.v
	signoff run signoff/nerite_htf.toml --early $(CI_TOP)/1_2_yosys.v

# Testbench, coverage, mutants, the reset check and the flow, as the README's
# test command
ci: ci-function ci-flow

ci-function: $(SRAM_LIBS)
	signoff run signoff/htf_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD_DIR)/ci_function/htf_tile
	signoff run signoff/nerite_htf.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD_DIR)/ci_function/nerite_htf
	$(MAKE) --no-print-directory xcheck-rtl
	$(MAKE) --no-print-directory frame-spacing

clean-flow:
	rm -rf $(WORK_HOME)
