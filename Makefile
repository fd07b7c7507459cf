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

.PHONY: all ci function early floorplan-check signoff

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

ci: function early floorplan-check own-check-cases

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# whole sign-off from a clean checkout, then the own checks, which run even when
# sign-off fails so that every result is there to read
signoff: final
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
