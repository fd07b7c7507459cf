# llc_tag flow from synthesis to placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_THREADS := 8
ORFS_DIR ?= /opt/orfs/flow

# synthesis by ORFS
# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_VARIANT ?= base
SYNTH_RESULTS = $(FLOW_BUILD)/results/asap7/llc_tag/$(SYNTH_VARIANT)
SYNTH_MAKE = $(MAKE) --no-print-directory -C $(ORFS_DIR) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(SYNTH_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# own stages, each from the database of the one before
FLOW_STAGES = 1_scan 2_floorplan 2_pdn 3_global 3_repair 3_place
FLOW_RUN = env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(FLOW_BUILD) SYNTH_RESULTS=$(SYNTH_RESULTS) PLATFORM_DIR=$(ORFS_DIR)/platforms/asap7 \
	openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan place clean-flow

SYNTH_INPUTS = $(VERILOG_FILES) $(wildcard $(FLOW_DIR)/../rtl/*.sv) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl \
	$(FLOW_DIR)/../constraints/func.sdc

synth: $(SYNTH_RESULTS)/1_synth.odb

$(SYNTH_RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(SYNTH_MAKE) clean_synth
	$(SYNTH_MAKE) synth

$(FLOW_BUILD)/1_scan.odb: $(SYNTH_RESULTS)/1_synth.odb $(FLOW_DIR)/scan_replace.tcl
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_scan.odb $(FLOW_DIR)/floorplan.tcl
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
$(FLOW_BUILD)/3_global.odb: $(FLOW_BUILD)/2_pdn.odb $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/scan_chains.tcl
$(FLOW_BUILD)/3_repair.odb: $(FLOW_BUILD)/3_global.odb $(FLOW_DIR)/place_repair.tcl
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_repair.odb $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/scan_chains.tcl

$(FLOW_BUILD)/1_scan.odb: STAGE_SCRIPT = scan_replace
$(FLOW_BUILD)/2_floorplan.odb: STAGE_SCRIPT = floorplan
$(FLOW_BUILD)/2_pdn.odb: STAGE_SCRIPT = pdn
$(FLOW_BUILD)/3_global.odb: STAGE_SCRIPT = place_global
$(FLOW_BUILD)/3_repair.odb: STAGE_SCRIPT = place_repair
$(FLOW_BUILD)/3_place.odb: STAGE_SCRIPT = place_detail

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES))): $(FLOW_DIR)/open.tcl $(FLOW_DIR)/settings.tcl
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log $(FLOW_DIR)/$(STAGE_SCRIPT).tcl

floorplan: $(FLOW_BUILD)/2_pdn.odb

PLACED_ODB = $(FLOW_BUILD)/3_place.odb

place: $(PLACED_ODB)

clean-flow:
	rm -f $(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES)))
