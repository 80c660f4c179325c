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

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	PROJECT_DIR=$(PROJECT_DIR) RTL_DIR=$(RTL_DIR) FLOW_VARIANT=$(FLOW_VARIANT) KIT_DIR=$(KIT_DIR)

TILE_CONFIG = $(PROJECT_DIR)/flow/htf_tile/config.mk
TOP_CONFIG = $(PROJECT_DIR)/flow/nerite_htf/config.mk
TILE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/htf_tile/$(FLOW_VARIANT)
TOP_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/nerite_htf/$(FLOW_VARIANT)

.PHONY: all ci ci-function tile-synth tile-floorplan tile-place tile-abstract \
	top-synth top-floorplan top-place check-floorplan ci-flow ci-tile ci-top clean-flow

all: top-place

# Tile
tile-synth:
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) synth

tile-floorplan: tile-synth
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) floorplan

# Copy the netlist and the placed database to where sign-off reads them
tile-place: tile-floorplan
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) place
	mkdir -p $(BUILD_DIR)/htf_tile
	cp $(TILE_RESULTS)/1_2_yosys.v $(BUILD_DIR)/htf_tile/1_synth.v
	cp $(TILE_RESULTS)/3_place.odb $(BUILD_DIR)/htf_tile/placed.odb

# Write each timing view in a session of its own, so that the fast view
# does not take the slow corner's clock-to-output.
# Name each view's library after its corner, because OpenSTA drops a second
# library of the same name.
tile-abstract: tile-place
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) CORNERS=slow do-generate_abstract
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) CORNERS=fast do-generate_abstract
	sed -i '1s/^library *( *htf_tile *)/library (htf_tile_slow)/' $(TILE_RESULTS)/htf_tile_slow.lib
	sed -i '1s/^library *( *htf_tile *)/library (htf_tile_fast)/' $(TILE_RESULTS)/htf_tile_fast.lib

# SRAM views
# The SRAM's Liberty gives A_DOUT a max_capacitance in farads (6.4e-14) on a
# picofarad scale, which stops repair_design (RSZ-0169). The flow reads a
# run-time copy with 0.064 pF.
$(KIT_DIR)/%.lib: $(PDK_LIB_DIR)/%.lib
	mkdir -p $(KIT_DIR)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# Top
top-synth: tile-abstract $(SRAM_LIBS)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TILE_RESULTS) synth

top-floorplan: top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TILE_RESULTS) floorplan

top-place: top-floorplan
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) TILE_RESULTS=$(TILE_RESULTS) place
	mkdir -p $(BUILD_DIR)/nerite_htf
	cp $(TOP_RESULTS)/1_2_yosys.v $(BUILD_DIR)/nerite_htf/1_synth.v
	cp $(TOP_RESULTS)/3_place.odb $(BUILD_DIR)/nerite_htf/placed.odb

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

# Testbench, mutants and the flow, as the README's test command
ci: ci-function ci-flow

ci-function:
	signoff run signoff/htf_tile.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD_DIR)/ci_function/htf_tile
	signoff run signoff/nerite_htf.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD_DIR)/ci_function/nerite_htf

clean-flow:
	rm -rf $(WORK_HOME)
