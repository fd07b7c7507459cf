# llc_tag build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/llc_tag.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: all ci function function-eco1 early floorplan-check signoff signoff-llc_tag signoff-llc_tag_eco1

all: place

# sources, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# floorplan and scan targets, and the check seen to fail on bad settings
FLOORPLAN_CASES = floorplan_bank_west:"FAIL pin bank_cmd" floorplan_outline_moved:"FAIL die is" floorplan_pin_moved:"FAIL pin req_valid is at"

floorplan-check: place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	@for case in $(FLOORPLAN_CASES); do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(FLOW_BUILD)/floorplan_$$name.log; \
		echo "floorplan check on tests/cases/$$name.tcl"; \
		if FLOORPLAN_SETTINGS=tests/cases/$$name.tcl openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "floorplan check passed tests/cases/$$name.tcl"; exit 1; fi; \
		grep -q "$$expected" $$log || { echo "floorplan check on $$name failed without '$$expected'"; exit 1; }; \
	done

# sources and bench of release 1.1, from the patched copy
ECO1_CONFIG := signoff/llc_tag_eco1.toml

function-eco1: eco1-sources
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco1

ci: function function-eco1 early floorplan-check own-check-cases

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# Whole sign-off of 1.0 and of the 1.1 ECO from a clean checkout, side by side,
# each followed by the own checks on its layout. These run even when sign-off
# fails, so that every result is there to read.
SIGNOFF_THREADS := 7

signoff: final
	$(MAKE) --no-print-directory -j 2 signoff-llc_tag signoff-llc_tag_eco1

signoff-llc_tag:
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-llc_tag_eco1:
	$(MAKE) --no-print-directory eco1-views
	status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status
