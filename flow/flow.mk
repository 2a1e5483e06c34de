# Physical flow for rcc_lane and pelmo_rcc: make -f flow/flow.mk BLOCK=rcc_lane place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BLOCK ?= rcc_lane
RTL_DIR ?= rtl
NUM_THREADS ?= 8
FLOW_DIR := flow
BUILD_DIR := build/$(BLOCK)
LANE_BUILD_DIR := build/rcc_lane

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout

RTL_FILES := $(RTL_DIR)/rcc_pkg.sv $(filter-out $(RTL_DIR)/rcc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# The flow reads the team's flow SDC once it exists, else a scratch file in the build folder.
SDC_FILE := $(firstword $(wildcard constraints/$(BLOCK)_flow.sdc) $(BUILD_DIR)/scratch_flow.sdc)

# The lane's timing views feed every stage of the top that times.
ifeq ($(BLOCK),pelmo_rcc)
LANE_VIEWS := $(LANE_BUILD_DIR)/rcc_lane.lef
LANE_LIBS := $(LANE_BUILD_DIR)/rcc_lane_slow.lib $(LANE_BUILD_DIR)/rcc_lane_typ.lib $(LANE_BUILD_DIR)/rcc_lane_fast.lib
endif

# procedures and extraction of the ECO stages on a routed database; the top's
# ECO stage sources them, and so does every level's timing round
ECO_PROCS := $(FLOW_DIR)/lib/eco_procs.tcl $(FLOW_DIR)/lib/eco_extract.tcl $(FLOW_DIR)/lib/extract_corners.tcl $(FLOW_DIR)/lib/guard_diodes.tcl
ifeq ($(BLOCK),pelmo_rcc)
ECO_STAGE_PROCS := $(ECO_PROCS)
endif

export BLOCK FLOW_DIR BUILD_DIR NUM_THREADS PLATFORM_DIR SRAM_DIR RTL_FILES SDC_FILE LANE_BUILD_DIR

LIB_SCRIPTS := $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/checks.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOW_DIR)/lib/fence.tcl
SETUP := $(FLOW_DIR)/$(BLOCK)/setup.tcl
HASH_DIR := $(BUILD_DIR)/hash
LOG_DIR := $(BUILD_DIR)/logs

# A stage is redone when the hash of its inputs changes, whatever their dates.
# Each hash file is rewritten only on a change, and the stage depends on it.
define input_hash
	@mkdir -p $(HASH_DIR) $(LOG_DIR)
	@hash=$$( (echo "$(1)"; sha256sum $(2)) | sha256sum | cut -c1-64); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; \
	fi
endef

define run_openroad
	$(OPENROAD) -no_init -threads $(NUM_THREADS) -exit $(1) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

.PHONY: synth floorplan pdn gpl place cts grt route eco eco_timing final gds abstract views image clean_block FORCE
FORCE:

# Stages follow one another, and the timing views must each have a session alone.
.NOTPARALLEL:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_floorplan.odb
gpl: $(BUILD_DIR)/3_1_gpl.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_2_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png
abstract: $(BUILD_DIR)/$(BLOCK).lef
image: $(BUILD_DIR)/3_place.png

lane-%:
	$(MAKE) -f $(FLOW_DIR)/flow.mk BLOCK=rcc_lane $*
top-%:
	$(MAKE) -f $(FLOW_DIR)/flow.mk BLOCK=pelmo_rcc $*

# synthesis
$(HASH_DIR)/synth.sha: FORCE
	$(call input_hash,$(RTL_DIR),$(RTL_FILES) $(FLOW_DIR)/lib/synth.tcl $(SETUP))

$(BUILD_DIR)/1_synth.v: $(HASH_DIR)/synth.sha
	$(YOSYS) -c $(FLOW_DIR)/lib/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	@tail -n 4 $(BUILD_DIR)/1_synth_stat.txt
	cp $@ $(BUILD_DIR)/1_2_yosys.v

# floorplan: size, macros, pins, rows and scan flops
# The lane is remade in its own folder first, unless LANE_REBUILD=0 takes its
# views as they stand.
LANE_REBUILD ?= 1
ifeq ($(BLOCK),pelmo_rcc)
ifneq ($(LANE_REBUILD),0)
$(LANE_VIEWS): FORCE
	$(MAKE) -f $(FLOW_DIR)/flow.mk BLOCK=rcc_lane BUILD_DIR=$(LANE_BUILD_DIR) abstract views
endif
endif

$(HASH_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v $(LANE_VIEWS) FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_VIEWS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/$(BLOCK)/floorplan.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/pins.tcl))

$(BUILD_DIR)/2_1_floorplan.odb: $(HASH_DIR)/floorplan.sha
	$(call run_openroad,$(FLOW_DIR)/lib/floorplan.tcl,2_1_floorplan)

# power grid
$(HASH_DIR)/pdn.sha: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call input_hash,,$< $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/pdn.tcl $(FLOW_DIR)/$(BLOCK)/pdn.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/taps.csv))

$(BUILD_DIR)/2_floorplan.odb: $(HASH_DIR)/pdn.sha
	$(call run_openroad,$(FLOW_DIR)/lib/pdn.tcl,2_2_pdn)

# global placement and scan chains
$(HASH_DIR)/gpl.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/global_place.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/pins.tcl))

$(BUILD_DIR)/3_1_gpl.odb: $(HASH_DIR)/gpl.sha
	$(call run_openroad,$(FLOW_DIR)/lib/global_place.tcl,3_1_gpl)

# repair and detailed placement
$(HASH_DIR)/place.sha: $(BUILD_DIR)/3_1_gpl.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/place.tcl)

$(BUILD_DIR)/3_place.odb: $(HASH_DIR)/place.sha
	$(call run_openroad,$(FLOW_DIR)/lib/place.tcl,3_place)

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/lib/image.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/image.py 2>&1 | tee $(LOG_DIR)/3_image.log

# clock tree, then repair against the propagated clocks
$(HASH_DIR)/cts.sha: $(BUILD_DIR)/3_place.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/$(BLOCK)/clock.tcl)

$(BUILD_DIR)/4_1_cts.odb: $(HASH_DIR)/cts.sha
	$(call run_openroad,$(FLOW_DIR)/lib/cts.tcl,4_1_cts)

$(HASH_DIR)/cts_repair.sha: $(BUILD_DIR)/4_1_cts.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/cts_repair.tcl $(FLOW_DIR)/$(BLOCK)/clock.tcl)

$(BUILD_DIR)/4_cts.odb: $(HASH_DIR)/cts_repair.sha
	$(call run_openroad,$(FLOW_DIR)/lib/cts_repair.tcl,4_2_cts_repair)

# global route, antennas and filler
$(HASH_DIR)/grt.sha: $(BUILD_DIR)/4_cts.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/grt.tcl $(FLOW_DIR)/lib/guard_diodes.tcl $(FLOW_DIR)/$(BLOCK)/clock.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/route.tcl))

$(BUILD_DIR)/5_1_grt.odb: $(HASH_DIR)/grt.sha
	$(call run_openroad,$(FLOW_DIR)/lib/grt.tcl,5_1_grt)

# detailed route
$(HASH_DIR)/drt.sha: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call input_hash,,$< $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/drt.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/route.tcl))

$(BUILD_DIR)/5_route.odb: $(HASH_DIR)/drt.sha
	$(call run_openroad,$(FLOW_DIR)/lib/drt.tcl,5_2_route)

# scripted changes on the routed database
$(HASH_DIR)/eco.sha: $(BUILD_DIR)/5_route.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/$(BLOCK)/eco.tcl $(FLOW_DIR)/lib/guard_diodes.tcl $(ECO_STAGE_PROCS) $(wildcard $(FLOW_DIR)/$(BLOCK)/route.tcl $(FLOW_DIR)/$(BLOCK)/port_guides.tcl $(FLOW_DIR)/$(BLOCK)/lane_edge.tcl))

$(BUILD_DIR)/5_2_eco.odb: $(HASH_DIR)/eco.sha
	$(call run_openroad,$(FLOW_DIR)/lib/eco.tcl,5_3_eco)

# a level's own timing round on the routed database, where it has one
ifneq ($(wildcard $(FLOW_DIR)/$(BLOCK)/eco_timing.tcl),)
FINISH_INPUT := 5_4_eco_timing
$(HASH_DIR)/eco_timing.sha: $(BUILD_DIR)/5_2_eco.odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/$(BLOCK)/eco_timing.tcl $(FLOW_DIR)/$(BLOCK)/clock.tcl $(ECO_PROCS) $(wildcard $(FLOW_DIR)/$(BLOCK)/route.tcl $(FLOW_DIR)/$(BLOCK)/port_guides.tcl))

$(BUILD_DIR)/5_4_eco_timing.odb: $(HASH_DIR)/eco_timing.sha
	$(call run_openroad,$(FLOW_DIR)/$(BLOCK)/eco_timing.tcl,5_4_eco_timing)
else
FINISH_INPUT := 5_2_eco
endif
export FINISH_INPUT
eco_timing: $(BUILD_DIR)/$(FINISH_INPUT).odb

# fill, netlist, parasitics and hand-off constraints
$(HASH_DIR)/final.sha: $(BUILD_DIR)/$(FINISH_INPUT).odb FORCE
	$(call input_hash,$(SDC_FILE),$< $(LANE_LIBS) $(SDC_FILE) $(LIB_SCRIPTS) $(SETUP) $(FLOW_DIR)/lib/finish.tcl $(FLOW_DIR)/lib/extract_corners.tcl $(FLOW_DIR)/lib/guard_diodes.tcl $(wildcard $(FLOW_DIR)/$(BLOCK)/lane_edge.tcl))

$(BUILD_DIR)/6_final.odb: $(HASH_DIR)/final.sha
	$(call run_openroad,$(FLOW_DIR)/lib/finish.tcl,6_final)

# GDS, with the cell, SRAM and lane layouts merged in
ifeq ($(BLOCK),pelmo_rcc)
GDS_MACROS :=
BLOCK_VIEWS := $(LANE_BUILD_DIR)/rcc_lane.lef $(LANE_BUILD_DIR)/6_final.gds
else
GDS_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
BLOCK_VIEWS :=
endif

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/lib/gds.py $(BLOCK_VIEWS)
	DESIGN_TOP=$(BLOCK) MACRO_MASTERS="$(GDS_MACROS)" BLOCK_VIEWS="$(BLOCK_VIEWS)" \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/lib/gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log
	@# KLayout returns 0 when the script stops early, so the stream itself is the test.
	@test -s $@ || { echo "gds: $@ was not written, see $(LOG_DIR)/6_gds.log"; exit 1; }

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/lib/image.py
	IMAGE_STAGE=6_final EXTRA_LEFS="$(filter %.lef,$(BLOCK_VIEWS))" $(KLAYOUT) -zz -r $(FLOW_DIR)/lib/image.py 2>&1 | tee $(LOG_DIR)/6_image.log

# abstract of the floorplanned block for the level above
$(HASH_DIR)/abstract.sha: $(BUILD_DIR)/3_1_gpl.odb FORCE
	$(call input_hash,,$< $(LIB_SCRIPTS) $(FLOW_DIR)/lib/abstract.tcl)

$(BUILD_DIR)/$(BLOCK).lef: $(HASH_DIR)/abstract.sha
	$(call run_openroad,$(FLOW_DIR)/lib/abstract.tcl,2_abstract)

# timing views of the placed block, one corner per session
VIEW_STAGE ?= 6_final
views: $(BUILD_DIR)/$(BLOCK)_slow.lib $(BUILD_DIR)/$(BLOCK)_typ.lib $(BUILD_DIR)/$(BLOCK)_fast.lib

$(HASH_DIR)/views.sha: $(BUILD_DIR)/$(VIEW_STAGE).odb FORCE
	$(call input_hash,$(VIEW_STAGE),$< $(LIB_SCRIPTS) $(FLOW_DIR)/lib/views.tcl)

$(BUILD_DIR)/$(BLOCK)_%.lib: $(HASH_DIR)/views.sha
	VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(call run_openroad,$(FLOW_DIR)/lib/views.tcl,views_$*)

clean_block:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(HASH_DIR)
