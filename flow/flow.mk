# llc_tag flow from synthesis to placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_THREADS := 8
ORFS_DIR ?= /opt/orfs/flow

# Content stamps. A stage depends on a stamp of each source file, and a stamp is
# rewritten only when its file's content changes, so a stage is redone after an
# edit and not after a checkout that only moves dates.
STAMP_DIR = $(FLOW_BUILD)/stamps
stamp = $(foreach file,$(1),$(STAMP_DIR)$(abspath $(file)).sha1)

# The new sum goes to a file of this shell's own, so that two makes checking one
# stamp at once never read or move each other's half-written file.
$(STAMP_DIR)/%.sha1: /% FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; sha1sum $< > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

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

$(SYNTH_RESULTS)/1_synth.odb: $(call stamp,$(sort $(SYNTH_INPUTS)))
	$(SYNTH_MAKE) clean_synth
	$(SYNTH_MAKE) synth

$(FLOW_BUILD)/1_scan.odb: $(SYNTH_RESULTS)/1_synth.odb $(call stamp,$(FLOW_DIR)/scan_replace.tcl)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_scan.odb $(call stamp,$(FLOW_DIR)/floorplan.tcl)
$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(call stamp,$(FLOW_DIR)/pdn.tcl)
$(FLOW_BUILD)/3_global.odb: $(FLOW_BUILD)/2_pdn.odb $(call stamp,$(FLOW_DIR)/place_global.tcl) $(call stamp,$(FLOW_DIR)/scan_chains.tcl)
$(FLOW_BUILD)/3_repair.odb: $(FLOW_BUILD)/3_global.odb $(call stamp,$(FLOW_DIR)/place_repair.tcl)
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_repair.odb $(call stamp,$(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_chains.tcl)

$(FLOW_BUILD)/1_scan.odb: STAGE_SCRIPT = scan_replace
$(FLOW_BUILD)/2_floorplan.odb: STAGE_SCRIPT = floorplan
$(FLOW_BUILD)/2_pdn.odb: STAGE_SCRIPT = pdn
$(FLOW_BUILD)/3_global.odb: STAGE_SCRIPT = place_global
$(FLOW_BUILD)/3_repair.odb: STAGE_SCRIPT = place_repair
$(FLOW_BUILD)/3_place.odb: STAGE_SCRIPT = place_detail

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES))): $(call stamp,$(FLOW_DIR)/open.tcl) $(call stamp,$(FLOW_DIR)/settings.tcl)
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log $(FLOW_DIR)/$(STAGE_SCRIPT).tcl

floorplan: $(FLOW_BUILD)/2_pdn.odb

PLACED_ODB = $(FLOW_BUILD)/3_place.odb

place: $(PLACED_ODB)

# clock tree, routing and finishing, each from the database of the one before
ROUTE_STAGES = 4_cts 4_repair 5_groute 5_route 6_fill
ROUTE_COMMON = $(FLOW_DIR)/open.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/clock.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(call stamp,$(FLOW_DIR)/cts.tcl)
$(FLOW_BUILD)/4_repair.odb: $(FLOW_BUILD)/4_cts.odb $(call stamp,$(FLOW_DIR)/cts_repair.tcl) $(call stamp,$(FLOW_DIR)/open_corners.tcl)
$(FLOW_BUILD)/5_groute.odb: $(FLOW_BUILD)/4_repair.odb $(call stamp,$(FLOW_DIR)/route_global.tcl) $(call stamp,$(FLOW_DIR)/open_corners.tcl)
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_groute.odb $(call stamp,$(FLOW_DIR)/route_detail.tcl) $(call stamp,$(FLOW_DIR)/open_corners.tcl)
$(FLOW_BUILD)/6_fill.odb: $(FLOW_BUILD)/5_route.odb $(call stamp,$(FLOW_DIR)/finish.tcl) $(call stamp,$(FLOW_DIR)/open_corners.tcl)

$(FLOW_BUILD)/4_cts.odb: STAGE_SCRIPT = cts
$(FLOW_BUILD)/4_repair.odb: STAGE_SCRIPT = cts_repair
$(FLOW_BUILD)/5_groute.odb: STAGE_SCRIPT = route_global
$(FLOW_BUILD)/5_route.odb: STAGE_SCRIPT = route_detail
$(FLOW_BUILD)/6_fill.odb: STAGE_SCRIPT = finish

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(ROUTE_STAGES))): $(call stamp,$(ROUTE_COMMON))
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_RUN) -log $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log $(FLOW_DIR)/$(STAGE_SCRIPT).tcl

.PHONY: cts route final views ir-sources

cts: $(FLOW_BUILD)/4_repair.odb

route: $(FLOW_BUILD)/6_fill.odb

# last repairs on the routed database, then the database, DEF and SPEF
ECO_REPAIR ?= 1
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/6_fill.odb $(call stamp,$(FLOW_DIR)/eco.tcl) $(call stamp,$(FLOW_DIR)/open_corners.tcl) $(call stamp,$(ROUTE_COMMON))
	ECO_REPAIR=$(ECO_REPAIR) $(FLOW_RUN) -log $(FLOW_BUILD)/logs/6_eco.log $(FLOW_DIR)/eco.tcl

# GDS streamed by KLayout with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so both stay in the build folder.
PLATFORM_DIR := $(ORFS_DIR)/platforms/asap7
KLAYOUT_TECH = $(FLOW_BUILD)/klayout.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(FLOW_BUILD)
	$(PYTHON_EXE) $(ORFS_DIR)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)

# The SRAM macros have no layout in the kit, so their cells stay empty.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(KLAYOUT_TECH)
	set -o pipefail; cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=llc_tag -rd in_def=final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds \
		-rd tech_file=$(KLAYOUT_TECH) -r $(ORFS_DIR)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log
	# Write the stream again without dates, so that a rebuild gives the same bytes.
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[1], options)" $@

final: $(FLOW_BUILD)/final.gds

# IR feed points for sign-off, from the final database
IR_SOURCES = $(FLOW_DIR)/../signoff/llc_tag.sources.toml

$(IR_SOURCES): $(FLOW_BUILD)/final.odb $(FLOW_DIR)/ir_sources.tcl
	IR_DATABASE=$(FLOW_BUILD)/final.odb IR_SOURCES=$@ openroad -exit -no_init $(FLOW_DIR)/ir_sources.tcl

ir-sources: $(IR_SOURCES)

clean-flow:
	rm -f $(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES) $(ROUTE_STAGES) final))
