# llc_tag own checks

SHELL := /bin/bash
CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MK))..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS := 4
CHECKS_MACROS := fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256
CHECKS_NETLIST := $(CHECKS_BUILD)/llc_tag_final.v
CHECKS_MODELS := $(CHECKS_BUILD)/cells.v

# Each run is cut after an hour, which counts as a failure.
CHECKS_OPENROAD = cd $(CHECKS_ROOT) && set -o pipefail && timeout 3600 openroad -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_PYTHON = cd $(CHECKS_ROOT) && set -o pipefail && timeout 7200 python3

OWN_CHECKS := check-utilization check-slvt-share check-hold-buffer-share check-clock-tree \
	check-spare-distance check-idle-power check-scan-shift check-xprop-reset check-integration
OWN_CHECK_CASES := case-utilization case-slvt-share case-hold-buffer-share case-clock-tree \
	case-idle-power case-scan-shift case-xprop-reset case-integration case-spare-distance \
	case-spare-inputs case-masks

.PHONY: own-checks own-check-cases checks-netlist $(OWN_CHECKS) $(OWN_CHECK_CASES)

# every check, each run to its end
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# checks on the databases
check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_utilization.tcl | tee $(CHECKS_BUILD)/utilization.log

check-slvt-share:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_slvt_share.tcl | tee $(CHECKS_BUILD)/slvt_share.log

check-hold-buffer-share:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl | tee $(CHECKS_BUILD)/hold_buffer_share.log

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_clock_tree.tcl | tee $(CHECKS_BUILD)/clock_tree.log

check-spare-distance:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_spare_distance.tcl | tee $(CHECKS_BUILD)/spare_distance.log

# Layers whose flattened shapes differ between two layouts, which are the masks
# that a change costs. MASKS_EXPECTED names them (M1 V1 ... or layer/datatype,
# or none). When it is empty, the layers are only listed.
MASKS_BEFORE ?= $(CHECKS_ROOT)/build/eco1/final.gds
MASKS_AFTER ?= $(CHECKS_ROOT)/build/eco2/final.gds
MASKS_EXPECTED ?=
MASKS_PYTHON = timeout 3600 $${PYTHON_EXE:-python3} scripts/check_masks.py --threads $(CHECKS_THREADS)

.PHONY: check-masks
check-masks:
	@mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && set -o pipefail && $(MASKS_PYTHON) $(MASKS_BEFORE) $(MASKS_AFTER) \
		$(if $(MASKS_EXPECTED),--expect "$(MASKS_EXPECTED)") | tee $(CHECKS_BUILD)/masks.log

# netlist of the latest database, with models of the kit's cells
checks-netlist:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/write_netlist.tcl | tee $(CHECKS_BUILD)/netlist.log
	$(CHECKS_PYTHON) scripts/cell_models.py $(CHECKS_NETLIST) $(CHECKS_MODELS) --skip $(CHECKS_MACROS)

# simulations of that netlist, with the bench of CHECK_DESIGN for power
CHECKS_SIM_FILES = --netlist $(CHECKS_NETLIST) --models $(CHECKS_MODELS)
CHECK_DESIGN ?= $(CHECKS_ROOT)/design.json

check-idle-power: checks-netlist
	$(CHECKS_PYTHON) scripts/check_idle_power.py $(CHECKS_SIM_FILES) --design $(CHECK_DESIGN) \
		--folder $(CHECKS_BUILD)/idle_power | tee $(CHECKS_BUILD)/idle_power.log

# chains as recorded beside the database that the netlist comes from
CHECK_CHAINS ?= $(if $(CHECK_DB),$(dir $(CHECK_DB))scan_chains.txt,$(CHECKS_ROOT)/build/flow/scan_chains.txt)

check-scan-shift: checks-netlist
	$(CHECKS_PYTHON) scripts/check_scan_shift.py $(CHECKS_SIM_FILES) --chains $(CHECK_CHAINS) \
		--folder $(CHECKS_BUILD)/scan_shift | tee $(CHECKS_BUILD)/scan_shift.log

check-xprop-reset: checks-netlist
	$(CHECKS_PYTHON) scripts/check_xprop_reset.py $(CHECKS_SIM_FILES) \
		--folder $(CHECKS_BUILD)/xprop_reset | tee $(CHECKS_BUILD)/xprop_reset.log

# Run each check on its bad input in tests/cases. A case passes when its check
# fails by its verdict, not because it could not run.
own-check-cases:
	@failed=""; \
	for case in $(OWN_CHECK_CASES); do \
		$(MAKE) --no-print-directory -f $(CHECKS_MK) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not failed by their checks:$$failed"; exit 1; fi; \
	echo "every check failed its bad input"

CHECKS_CASE_LOG = $(CHECKS_BUILD)/cases/$@.log
CHECKS_CASE_OPENROAD = timeout 600 openroad -exit -no_init -threads $(CHECKS_THREADS)

case-utilization:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && UTILIZATION_DB=tests/cases/utilization_low.def $(CHECKS_CASE_OPENROAD) scripts/check_utilization.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'utilization: FAIL' $(CHECKS_CASE_LOG)

case-slvt-share:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && CHECK_DB=tests/cases/slvt_heavy.def $(CHECKS_CASE_OPENROAD) scripts/check_slvt_share.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'slvt_share: FAIL' $(CHECKS_CASE_LOG)

case-hold-buffer-share:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && CHECK_DB=tests/cases/hold_buffers_heavy.def $(CHECKS_CASE_OPENROAD) scripts/check_hold_buffers.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'hold_buffer_share: FAIL' $(CHECKS_CASE_LOG)

# A DEF carries no dont_touch, so the far case also fails on the marks.
case-spare-distance:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && CHECK_DB=tests/cases/spare_distance_far.def SPARE_TABLE=$(CHECKS_BUILD)/cases/spare_islands.rst \
		$(CHECKS_CASE_OPENROAD) scripts/check_spare_distance.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: FAIL' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: 1 cells over 30 um' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: 3 spare cells or tie nets without dont_touch' $(CHECKS_CASE_LOG)

# A used NAND2 spare with input B on no net. The DEF is marked dont_touch as
# the ECO database is, checked as drawn, which must fail on that input only,
# and again with B put back on its tie net, which must pass.
SPARE_CASE = $(CHECKS_BUILD)/cases/spare_input_floating
SPARE_CASE_CHECK = cd $(CHECKS_ROOT) && CHECK_DB=$(1) SPARE_TABLE=$(SPARE_CASE).rst \
	$(CHECKS_CASE_OPENROAD) scripts/check_spare_distance.tcl

case-spare-inputs:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && SPARE_CASE_DEF=tests/cases/spare_input_floating.def SPARE_CASE_DB=$(SPARE_CASE).odb \
		$(CHECKS_CASE_OPENROAD) tests/cases/spare_marks.tcl > $(SPARE_CASE)_marks.log
	$(call SPARE_CASE_CHECK,$(SPARE_CASE).odb) | tee $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: FAIL' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance:   input B of spare_01_nand2_1 has no net' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: 2 of 3 spares used (inv 1 of 2, nand2 1 of 1)' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: 1 of 2 islands hold a free spare and count for reach' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: worst distance 25.12 um, cell flop_5' $(CHECKS_CASE_LOG)
	grep -qx 'spare_distance: dont_touch on every spare cell and tie net' $(CHECKS_CASE_LOG)
	sed 's/( spare_01_inv_1 A ) ;/( spare_01_inv_1 A ) ( spare_01_nand2_1 B ) ;/' \
		$(CHECKS_ROOT)/tests/cases/spare_input_floating.def > $(SPARE_CASE)_tied.def
	grep -q 'spare_01_nand2_1 B' $(SPARE_CASE)_tied.def
	cd $(CHECKS_ROOT) && SPARE_CASE_DEF=$(SPARE_CASE)_tied.def SPARE_CASE_DB=$(SPARE_CASE)_tied.odb \
		$(CHECKS_CASE_OPENROAD) tests/cases/spare_marks.tcl > $(SPARE_CASE)_tied_marks.log
	$(call SPARE_CASE_CHECK,$(SPARE_CASE)_tied.odb) | tee $(CHECKS_BUILD)/cases/$@_tied.log
	grep -qx 'spare_distance: PASS' $(CHECKS_BUILD)/cases/$@_tied.log

case-clock-tree:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && tclsh tests/cases/clock_tree_skewed_parasitics.tcl $(CHECKS_BUILD)/cases/clock_tree_skewed.spef
	cd $(CHECKS_ROOT) && CHECK_DB=tests/cases/clock_tree_skewed.def CLOCK_SPEF=$(CHECKS_BUILD)/cases/clock_tree_skewed.spef \
		CLOCK_SDC=tests/cases/clock_tree_skewed.sdc CLOCK_TABLE=$(CHECKS_BUILD)/cases/clock_tree.rst \
		$(CHECKS_CASE_OPENROAD) scripts/check_clock_tree.tcl | tee $(CHECKS_CASE_LOG)
	grep -qx 'clock_tree: FAIL' $(CHECKS_CASE_LOG)

case-idle-power:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && timeout 600 python3 scripts/check_idle_power.py \
		--reports tests/cases/idle_power_busy.rpt tests/cases/idle_power_idle.rpt | tee $(CHECKS_CASE_LOG)
	grep -qx 'idle_power: FAIL' $(CHECKS_CASE_LOG)

case-scan-shift:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && python3 scripts/cell_models.py tests/cases/scan_chains_broken.v $(CHECKS_BUILD)/cases/scan_cells.v
	cd $(CHECKS_ROOT) && timeout 600 python3 scripts/check_scan_shift.py --netlist tests/cases/scan_chains_broken.v \
		--models $(CHECKS_BUILD)/cases/scan_cells.v --chains tests/cases/scan_chains_small.txt \
		--folder $(CHECKS_BUILD)/cases/scan_shift | tee $(CHECKS_CASE_LOG)
	grep -qx 'scan_shift: FAIL' $(CHECKS_CASE_LOG)

case-xprop-reset:
	@mkdir -p $(CHECKS_BUILD)/cases
	cd $(CHECKS_ROOT) && python3 scripts/cell_models.py tests/cases/xprop_unreset_valid.v $(CHECKS_BUILD)/cases/xprop_cells.v
	cd $(CHECKS_ROOT) && timeout 600 python3 scripts/check_xprop_reset.py --netlist tests/cases/xprop_unreset_valid.v \
		--models $(CHECKS_BUILD)/cases/xprop_cells.v --folder $(CHECKS_BUILD)/cases/xprop_reset | tee $(CHECKS_CASE_LOG)
	grep -qx 'xprop_reset: FAIL' $(CHECKS_CASE_LOG)

# The hand-off views as an integrator reads them: abstract, slow and fast Liberty
# (INTEGRATION_VIEWS, default build/views from make views; INTEGRATION_LEF,
# INTEGRATION_SS_LIB and INTEGRATION_FF_LIB name single files).
check-integration:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECKS_OPENROAD) scripts/check_integration.tcl | tee $(CHECKS_BUILD)/integration.log

# Its bad inputs: a slow Liberty written with an ideal clock, whose arcs leave out
# the insertion delay; an abstract with bank_cmd_valid on the west edge; and the
# slow Liberty given as the fast one. The other views are the committed ones in
# views/ where there are, else those of build/views.
INTEGRATION_CASE_VIEWS ?= $(if $(wildcard $(CHECKS_ROOT)/views/llc_tag.lef),$(CHECKS_ROOT)/views,$(CHECKS_ROOT)/build/views)
INTEGRATION_CASE = cd $(CHECKS_ROOT) && env INTEGRATION_VIEWS=$(INTEGRATION_CASE_VIEWS) INTEGRATION_LEF= INTEGRATION_SS_LIB= \
	INTEGRATION_FF_LIB= INTEGRATION_OUT=$(CHECKS_BUILD)/cases/integration

case-integration:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(INTEGRATION_CASE) INTEGRATION_SS_LIB=tests/cases/integration_no_insertion_ss.lib \
		$(CHECKS_CASE_OPENROAD) scripts/check_integration.tcl | tee $(CHECKS_BUILD)/cases/$@_insertion.log
	grep -qx 'integration: FAIL' $(CHECKS_BUILD)/cases/$@_insertion.log
	grep -q '^FAIL insertion SS: .* clock-to-output arcs' $(CHECKS_BUILD)/cases/$@_insertion.log
	$(INTEGRATION_CASE) INTEGRATION_LEF=tests/cases/integration_bank_west.lef \
		$(CHECKS_CASE_OPENROAD) scripts/check_integration.tcl | tee $(CHECKS_BUILD)/cases/$@_bank_west.log
	grep -qx 'integration: FAIL' $(CHECKS_BUILD)/cases/$@_bank_west.log
	grep -q '^FAIL edge bank_cmd_valid: on west' $(CHECKS_BUILD)/cases/$@_bank_west.log
	$(INTEGRATION_CASE) INTEGRATION_FF_LIB=$(INTEGRATION_CASE_VIEWS)/llc_tag_ss.lib \
		$(CHECKS_CASE_OPENROAD) scripts/check_integration.tcl | tee $(CHECKS_BUILD)/cases/$@_slow_fast.log
	grep -qx 'integration: FAIL' $(CHECKS_BUILD)/cases/$@_slow_fast.log
	grep -q '^FAIL corners: ' $(CHECKS_BUILD)/cases/$@_slow_fast.log

# Two layouts in GDS2 text that differ in M3 only, and a copy of the second
# cut short. A wrong list must fail, the right one pass, and the cut file stop
# the check as unreadable.
MASKS_CASE = cd $(CHECKS_ROOT) && timeout 600 $${PYTHON_EXE:-python3} scripts/check_masks.py tests/cases/masks_before.gds.txt
MASKS_CASE_LOG = $(CHECKS_BUILD)/cases/case-masks

case-masks:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(MASKS_CASE) tests/cases/masks_after.gds.txt | tee $(MASKS_CASE_LOG)_list.log; test $${PIPESTATUS[0]} -eq 0
	grep -qx 'masks: changed M3' $(MASKS_CASE_LOG)_list.log
	$(MASKS_CASE) tests/cases/masks_after.gds.txt --expect "M2 M3" | tee $(MASKS_CASE_LOG)_wrong.log; test $${PIPESTATUS[0]} -eq 1
	grep -qx 'masks: FAIL' $(MASKS_CASE_LOG)_wrong.log
	grep -qx 'masks: expected but unchanged M2' $(MASKS_CASE_LOG)_wrong.log
	$(MASKS_CASE) tests/cases/masks_after.gds.txt --expect M3 | tee $(MASKS_CASE_LOG)_right.log; test $${PIPESTATUS[0]} -eq 0
	grep -qx 'masks: PASS' $(MASKS_CASE_LOG)_right.log
	head -n 60 $(CHECKS_ROOT)/tests/cases/masks_after.gds.txt > $(CHECKS_BUILD)/cases/masks_cut.gds.txt
	$(MASKS_CASE) $(CHECKS_BUILD)/cases/masks_cut.gds.txt | tee $(MASKS_CASE_LOG)_cut.log; test $${PIPESTATUS[0]} -eq 2
	grep -qx 'masks: FAIL (cannot run)' $(MASKS_CASE_LOG)_cut.log
