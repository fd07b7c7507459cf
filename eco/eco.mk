# llc_tag ECOs on the released layout

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# eco1: counter clear, with spare cells
ECO1_DIR := $(ECO_ROOT)/eco/eco1
ECO1_BUILD ?= $(ECO_ROOT)/build/eco1
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_ORIGINALS = $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*.sv) $(ECO_ROOT)/design.json

.PHONY: eco1-sources eco1-synth

# Copy rtl/ and tb/, apply the patches, and point a copy of design.json at them.
$(ECO1_BUILD)/design.json: $(call stamp,$(sort $(ECO1_ORIGINALS) $(ECO1_PATCHES)))
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $${patch#$(ECO_ROOT)/}"; \
		patch -d $(ECO1_SOURCES) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(patsubst $(ECO_ROOT)/%,%,$(ECO1_SOURCES))/rtl/#' -e 's#"tb/#"$(patsubst $(ECO_ROOT)/%,%,$(ECO1_SOURCES))/tb/#' \
		$(ECO_ROOT)/design.json > $@

eco1-sources: $(ECO1_BUILD)/design.json

# Synthesise the patched RTL as 1.0 was synthesised. This netlist is files.synth
# of the ECO's sign-off configuration.
ECO1_SYNTH = $(ECO1_BUILD)/synth
ECO1_NETLIST = $(ECO1_SYNTH)/results/asap7/llc_tag/eco1/1_2_yosys.v
ECO1_SYNTH_MAKE = $(MAKE) --no-print-directory -C $(ORFS_DIR) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO1_SYNTH) FLOW_VARIANT=eco1 \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	VERILOG_FILES='$(addprefix $(ECO1_SOURCES)/rtl/,$(notdir $(wildcard $(ECO_ROOT)/rtl/*.sv)))'

$(ECO1_NETLIST): $(ECO1_BUILD)/design.json $(call stamp,$(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(ECO_ROOT)/constraints/func.sdc)
	$(ECO1_SYNTH_MAKE) clean_synth
	$(ECO1_SYNTH_MAKE) synth

eco1-synth: $(ECO1_NETLIST)

# Cones of the changed registers in the patched netlist
ECO1_REGISTERS = u_config.sample_skips* u_config.corrected_errors* u_config.poisoned_errors*
$(ECO1_BUILD)/cones.tcl: $(ECO1_NETLIST) $(call stamp,$(ECO1_DIR)/cones.py)
	python3 $(ECO1_DIR)/cones.py $< $@ --registers $(ECO1_REGISTERS) --lef $(GDS_LEFS)

# The ECO stage, on the 1.0 final database
ECO1_THREADS := 8
ECO1_STAGE_SOURCES = $(addprefix $(ECO1_DIR)/,eco1.tcl spares.tcl) \
	$(addprefix $(FLOW_DIR)/,open_corners.tcl settings.tcl clock.tcl eco.tcl)

# Which 1.0 database the ECO starts from: its path, size and date, rewritten only
# when they change. It stands for the database, whose own rules in flow/flow.mk
# were seen to redo 1.0's synthesis when reached from here, so build 1.0 first
# (make final).
$(ECO1_BUILD)/start.txt: FORCE
	@mkdir -p $(ECO1_BUILD)
	@[ -f $(FLOW_BUILD)/final.odb ] || { echo "eco1: no $(FLOW_BUILD)/final.odb; build 1.0 first (make final)"; exit 1; }
	@stat -L -c '%n %s %Y' $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/start.txt $(ECO1_BUILD)/cones.tcl $(call stamp,$(ECO1_STAGE_SOURCES))
	mkdir -p $(ECO1_BUILD)/logs
	env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(ECO1_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$(FLOW_BUILD)/final.odb \
		ECO_DIR=$(ECO1_DIR) ECO_CONES=$(ECO1_BUILD)/cones.tcl \
		openroad -exit -no_init -threads $(ECO1_THREADS) -log $(ECO1_BUILD)/logs/eco1.log $(ECO1_DIR)/eco1.tcl

# GDS as for 1.0, beside the ECO's DEF
$(ECO1_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(ECO1_BUILD)
	$(PYTHON_EXE) $(ORFS_DIR)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $(ECO1_BUILD)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/klayout.lyt
	set -o pipefail; cd $(ECO1_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=llc_tag -rd in_def=final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds \
		-rd tech_file=$(ECO1_BUILD)/klayout.lyt -r $(ORFS_DIR)/util/def2stream.py 2>&1 | tee $(ECO1_BUILD)/logs/gds.log
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[1], options)" $@

# The chains are those of 1.0, since the ECO adds and removes no flop.
$(ECO1_BUILD)/scan_chains.txt: $(ECO1_BUILD)/start.txt
	mkdir -p $(ECO1_BUILD)
	cp $(FLOW_BUILD)/scan_chains.txt $@

.PHONY: eco1 eco1-views eco1-views-commit
eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/scan_chains.txt

# hand-off views of 1.1, by the rules of 1.0's views
ECO1_VIEWS = FLOW_BUILD=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_BUILD)/views VIEWS_COMMITTED=$(ECO_ROOT)/views/eco1
eco1-views: eco1
	$(MAKE) views $(ECO1_VIEWS)

eco1-views-commit: eco1
	$(MAKE) views-commit $(ECO1_VIEWS)

# The own checks on the ECO layout, each run to its end: those of 1.0, with the
# floorplan's starting utilization taken from 1.0, and the spare distance.
ECO1_CHECKS = FLOW_BUILD=$(ECO1_BUILD) CHECKS_BUILD=$(ECO1_BUILD)/checks UTILIZATION_DB=$(FLOW_BUILD)/2_floorplan.odb \
	CHECK_DESIGN=$(ECO1_BUILD)/design.json CHECK_CHAINS=$(ECO1_BUILD)/scan_chains.txt INTEGRATION_VIEWS=$(ECO1_BUILD)/views

.PHONY: eco1-own-checks
eco1-own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spare-distance $(ECO1_CHECKS) CHECK_DB=$(ECO1_BUILD)/final.odb || status=1; \
	exit $$status
