# llc_tag ECOs on the released layout

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_ORIGINALS = $(wildcard $(ECO_ROOT)/rtl/*.sv) $(wildcard $(ECO_ROOT)/tb/*.sv) $(ECO_ROOT)/design.json

# Copy rtl/ and tb/ into $(1), apply the patches $(2) in order, and point a copy
# of design.json at the copy. $(3) names the ECO in the log.
define patch_sources
rm -rf $(1)
mkdir -p $(1)
cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(1)/
for patch in $(2); do \
	echo "$(3): applying $${patch#$(ECO_ROOT)/}"; \
	patch -d $(1) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
done
sed -e 's#"rtl/#"$(patsubst $(ECO_ROOT)/%,%,$(1))/rtl/#' -e 's#"tb/#"$(patsubst $(ECO_ROOT)/%,%,$(1))/tb/#' \
	$(ECO_ROOT)/design.json > $@
endef

# Synthesise the patched RTL in build folder $(1) as 1.0 was synthesised, as
# flow variant $(2).
eco_synth_make = $(MAKE) --no-print-directory -C $(ORFS_DIR) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(1)/synth FLOW_VARIANT=$(2) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	VERILOG_FILES='$(addprefix $(1)/src/rtl/,$(notdir $(wildcard $(ECO_ROOT)/rtl/*.sv)))'

# eco1: counter clear, with spare cells
ECO1_DIR := $(ECO_ROOT)/eco/eco1
ECO1_BUILD ?= $(ECO_ROOT)/build/eco1
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1_DIR)/*.patch))

.PHONY: eco1-sources eco1-synth

$(ECO1_BUILD)/design.json: $(call stamp,$(sort $(ECO_ORIGINALS) $(ECO1_PATCHES)))
	$(call patch_sources,$(ECO1_SOURCES),$(ECO1_PATCHES),eco1)

eco1-sources: $(ECO1_BUILD)/design.json

# This netlist is files.synth of the ECO's sign-off configuration.
ECO1_NETLIST = $(ECO1_BUILD)/synth/results/asap7/llc_tag/eco1/1_2_yosys.v

$(ECO1_NETLIST): $(ECO1_BUILD)/design.json $(call stamp,$(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(ECO_ROOT)/constraints/func.sdc)
	$(call eco_synth_make,$(ECO1_BUILD),eco1) clean_synth
	$(call eco_synth_make,$(ECO1_BUILD),eco1) synth

eco1-synth: $(ECO1_NETLIST)

# Cones of the changed registers in the patched netlist
ECO1_REGISTERS = u_config.sample_skips* u_config.corrected_errors* u_config.poisoned_errors*
$(ECO1_BUILD)/cones.tcl: $(ECO1_NETLIST) $(call stamp,$(ECO1_DIR)/cones.py)
	python3 $(ECO1_DIR)/cones.py $< $@ --registers $(ECO1_REGISTERS) --lef $(GDS_LEFS)

# The ECO stage, on the 1.0 final database
ECO1_THREADS := 8
ECO1_STAGE_SOURCES = $(addprefix $(ECO1_DIR)/,eco1.tcl spares.tcl) \
	$(addprefix $(FLOW_DIR)/,open_corners.tcl settings.tcl clock.tcl eco.tcl)

$(ECO1_BUILD)/final.odb: $(FLOW_BUILD)/final.odb $(ECO1_BUILD)/cones.tcl $(call stamp,$(ECO1_STAGE_SOURCES))
	mkdir -p $(ECO1_BUILD)/logs
	env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(ECO1_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$(FLOW_BUILD)/final.odb \
		ECO_DIR=$(ECO1_DIR) ECO_CONES=$(ECO1_BUILD)/cones.tcl \
		openroad -exit -no_init -threads $(ECO1_THREADS) -log $(ECO1_BUILD)/logs/eco1.log $(ECO1_DIR)/eco1.tcl

# The chains are those of 1.0, since the ECO adds and removes no flop.
$(ECO1_BUILD)/scan_chains.txt: $(FLOW_BUILD)/final.odb
	mkdir -p $(ECO1_BUILD)
	cp $(FLOW_BUILD)/scan_chains.txt $@

.PHONY: eco1 eco1-views eco1-views-commit
eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/scan_chains.txt

# hand-off views of 1.1, by the rules of 1.0's views
ECO1_VIEWS = VIEWS_LAYOUT_DIR=$(ECO1_BUILD) VIEWS_DIR=$(ECO1_BUILD)/views VIEWS_COMMITTED=$(ECO_ROOT)/views/eco1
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
	$(MAKE) --no-print-directory -f $(CHECKS_MK) own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MK) check-spare-distance $(ECO1_CHECKS) CHECK_DB=$(ECO1_BUILD)/final.odb || status=1; \
	exit $$status

# eco2: dead marking by READ only and corrected write-back, in metal only on the
# 1.1 layout
ECO2_DIR := $(ECO_ROOT)/eco/eco2
ECO2_BUILD ?= $(ECO_ROOT)/build/eco2
ECO2_SOURCES = $(ECO2_BUILD)/src
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard $(ECO2_DIR)/*.patch))

.PHONY: eco2-sources eco2-synth

# The patches of 1.1 first, then those of 1.2
$(ECO2_BUILD)/design.json: $(call stamp,$(sort $(ECO_ORIGINALS) $(ECO2_PATCHES)))
	$(call patch_sources,$(ECO2_SOURCES),$(ECO2_PATCHES),eco2)

eco2-sources: $(ECO2_BUILD)/design.json

# This netlist is files.synth of the ECO's sign-off configuration. The stage
# finds its patch point in the layout, so it does not read it.
ECO2_NETLIST = $(ECO2_BUILD)/synth/results/asap7/llc_tag/eco2/1_2_yosys.v

$(ECO2_NETLIST): $(ECO2_BUILD)/design.json $(call stamp,$(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(ECO_ROOT)/constraints/func.sdc)
	$(call eco_synth_make,$(ECO2_BUILD),eco2) clean_synth
	$(call eco_synth_make,$(ECO2_BUILD),eco2) synth

eco2-synth: $(ECO2_NETLIST)

# Registers whose next state the patch reaches, from the 1.1 and 1.2 netlists
# that make eco2 leaves, against the committed list
.PHONY: eco2-register-changes
eco2-register-changes:
	@mkdir -p $(ECO2_BUILD)
	set -o pipefail; timeout 3600 python3 $(ECO2_DIR)/register_changes.py $(ECO1_NETLIST) $(ECO2_NETLIST) \
		--expect $(ECO2_DIR)/registers_changed.txt --output $(ECO2_BUILD)/register_changes.txt \
		--folder $(ECO2_BUILD)/register_changes --threads 4 | tee $(ECO2_BUILD)/register_changes.log

# The ECO stage, on the 1.1 final database and its parasitics
ECO2_THREADS := 8
ECO2_STAGE_SOURCES = $(wildcard $(ECO2_DIR)/*.tcl) $(ECO1_DIR)/spares.tcl \
	$(addprefix $(FLOW_DIR)/,eco.tcl open_corners.tcl settings.tcl clock.tcl)
ECO2_RUN = env FLOW_DIR=$(FLOW_DIR) FLOW_BUILD=$(ECO2_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_START=$(ECO1_BUILD)/final.odb ECO_START_SPEF=$(ECO1_BUILD)/final.spef \
	ECO_DIR=$(ECO2_DIR) ECO1_DIR=$(ECO1_DIR) \
	openroad -exit -no_init -threads $(ECO2_THREADS)

# The 1.1 stage writes final.spef with final.odb, so the database stands for both.
$(ECO2_BUILD)/final.odb: $(ECO1_BUILD)/final.odb $(call stamp,$(ECO2_STAGE_SOURCES))
	mkdir -p $(ECO2_BUILD)/logs
	$(ECO2_RUN) -log $(ECO2_BUILD)/logs/eco2.log $(ECO2_DIR)/eco2.tcl

# The chains are those of 1.1, since the ECO adds and removes no flop.
$(ECO2_BUILD)/scan_chains.txt: $(ECO1_BUILD)/scan_chains.txt
	mkdir -p $(ECO2_BUILD)
	cp $< $@

# The 1.1 GDS is built too, as the base that the masks of 1.2 are compared with.
.PHONY: eco2 eco2-views eco2-views-commit
eco2: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/scan_chains.txt $(ECO1_BUILD)/final.gds $(ECO2_NETLIST)

# hand-off views of 1.2, by the rules of 1.0's views
ECO2_VIEWS = VIEWS_LAYOUT_DIR=$(ECO2_BUILD) VIEWS_DIR=$(ECO2_BUILD)/views VIEWS_COMMITTED=$(ECO_ROOT)/views/eco2
eco2-views: eco2
	$(MAKE) views $(ECO2_VIEWS)

eco2-views-commit: eco2
	$(MAKE) views-commit $(ECO2_VIEWS)

# The own checks on the 1.2 layout, as on 1.1's, and the masks that the fix
# changes against the 1.1 GDS. The fix may change M1 to M4 and the vias between
# them, and keeps V4 and above.
ECO2_CHECKS = FLOW_BUILD=$(ECO2_BUILD) CHECKS_BUILD=$(ECO2_BUILD)/checks UTILIZATION_DB=$(FLOW_BUILD)/2_floorplan.odb \
	CHECK_DESIGN=$(ECO2_BUILD)/design.json CHECK_CHAINS=$(ECO2_BUILD)/scan_chains.txt INTEGRATION_VIEWS=$(ECO2_BUILD)/views
ECO2_MASKS = M1 V1 M2 V2 M3 V3 M4

.PHONY: eco2-own-checks
eco2-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_MK) own-checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MK) check-spare-distance $(ECO2_CHECKS) CHECK_DB=$(ECO2_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_MK) check-masks $(ECO2_CHECKS) MASKS_BEFORE=$(ECO1_BUILD)/final.gds \
		MASKS_AFTER=$(ECO2_BUILD)/final.gds MASKS_EXPECTED="$(ECO2_MASKS)" || status=1; \
	$(MAKE) --no-print-directory eco2-register-changes || status=1; \
	exit $$status

# GDS of each ECO as for 1.0, beside the ECO's DEF
ECO_BUILDS = $(ECO1_BUILD) $(ECO2_BUILD)

$(addsuffix /klayout.lyt,$(ECO_BUILDS)): %/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $*
	$(PYTHON_EXE) $(ORFS_DIR)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $*

$(addsuffix /final.gds,$(ECO_BUILDS)): %/final.gds: %/final.odb %/klayout.lyt
	set -o pipefail; cd $* && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=llc_tag -rd in_def=final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds \
		-rd tech_file=$*/klayout.lyt -r $(ORFS_DIR)/util/def2stream.py 2>&1 | tee $*/logs/gds.log
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; layout.write(sys.argv[1], options)" $@

# bad inputs of the ECO 2 scripts
.PHONY: case-register-changes case-route-markers

# Two small netlists that differ in one register's next state (flag): the
# comparison must name exactly that register, and nothing on two equal ones.
REGISTER_CHANGES = cd $(CHECKS_ROOT) && set -o pipefail && timeout 600 python3 eco/eco2/register_changes.py

case-register-changes:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(REGISTER_CHANGES) tests/cases/register_changes_base.v tests/cases/register_changes_flag_changed.v --expect /dev/null \
		--output $(CHECKS_BUILD)/cases/register_changes.txt --folder $(CHECKS_BUILD)/cases/register_changes \
		| tee $(CHECKS_CASE_LOG); test $${PIPESTATUS[0]} -ne 0 || test 1 -eq 0
	grep -qx 'register_changes: FAIL' $(CHECKS_CASE_LOG)
	grep -qx 'register_changes: changed but not expected: flag' $(CHECKS_CASE_LOG)
	test "$$(grep -c '^changed ' $(CHECKS_BUILD)/cases/register_changes.txt)" = 1
	$(REGISTER_CHANGES) tests/cases/register_changes_base.v tests/cases/register_changes_base.v --expect /dev/null \
		--output $(CHECKS_BUILD)/cases/register_changes_same.txt --folder $(CHECKS_BUILD)/cases/register_changes_same \
		| tee $(CHECKS_BUILD)/cases/$@_same.log
	grep -qx 'register_changes: PASS' $(CHECKS_BUILD)/cases/$@_same.log
	grep -qx 'register_changes: 0 changed, 3 unchanged, 0 undecided' $(CHECKS_BUILD)/cases/$@_same.log

# eco2's reading of the router's check: the markers on changed nets are listed,
# the one between held nets is not, and a line of no known form stops it.
case-route-markers:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && $(CHECKS_CASE_OPENROAD) tests/cases/route_markers.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'eco2: check found 3 markers, 2 on changed nets (tests/cases/route_markers.rpt)' $(CHECKS_CASE_LOG)
	grep -qx 'marker: Corner Spacing | M2 | 225280 74376 225283 74394 | held_a eco2_new' $(CHECKS_CASE_LOG)
	grep -qxF 'marker: Corner Spacing | M3 | 192762 79099 192780 79099 | held_d {rsp_word\[8\]}' $(CHECKS_CASE_LOG)
	grep -q '^bad report: eco2: line not understood in tests/cases/route_markers_bad.rpt' $(CHECKS_CASE_LOG)
