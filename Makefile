# llc_tag build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/llc_tag.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: all ci ci-lane1 ci-lane2 function function-eco1 function-eco2 early floorplan-check model \
	signoff signoff-llc_tag signoff-llc_tag_eco1 signoff-llc_tag_eco2

all: place

# The models run in a make of their own, because model/model.mk marks every
# target .SECONDARY. Included here, that made make look through the missing ECO
# files and the content stamps to their FORCE, and redo 1.0's synthesis.
model:
	$(MAKE) --no-print-directory -f model/model.mk model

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

# sources and bench of release 1.2, from the copy patched for 1.1 and then 1.2
ECO2_CONFIG := signoff/llc_tag_eco2.toml

function-eco2: eco2-sources
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco2

# CI in two lanes of about equal length, side by side, each running its steps one
# after another. The first holds the flow to placement at FLOW_THREADS, so give
# THREADS no more than the cores left beside it.
ci:
	$(MAKE) --no-print-directory -j 2 ci-lane1 ci-lane2

ci-lane1:
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory function-eco2

ci-lane2:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory function-eco1
	$(MAKE) --no-print-directory own-check-cases

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# Whole sign-off of 1.0, 1.1 and 1.2 from a clean checkout. The layouts are built
# first, one stage at a time and each ECO on the one before, so that no sign-off
# starts before its layout is there and none builds one. Then the three sign-offs
# run side by side, each after its views and before its own checks, which run
# even when sign-off fails, so that every result is there to read. A failed build
# stops the run before any sign-off.
SIGNOFF_THREADS := 5

signoff:
	$(MAKE) --no-print-directory -j 1 final eco1 eco2
	$(MAKE) --no-print-directory -j 3 signoff-llc_tag signoff-llc_tag_eco1 signoff-llc_tag_eco2

signoff-llc_tag:
	$(MAKE) --no-print-directory views VIEWS_THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-llc_tag_eco1:
	$(MAKE) --no-print-directory views $(ECO1_VIEWS) VIEWS_THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

signoff-llc_tag_eco2:
	$(MAKE) --no-print-directory views $(ECO2_VIEWS) VIEWS_THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag_eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status
