# llc_tag build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/llc_tag.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: all ci ci-lane1 ci-lane2 function early floorplan-check model signoff

all: place

# The models run in a make of their own, because model/model.mk marks every
# target .SECONDARY, which would make make look through the content stamps to
# their FORCE and redo synthesis.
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

# CI in two lanes of about equal length, side by side, each running its steps one
# after another. The first holds the flow to placement at FLOW_THREADS, so give
# THREADS no more than the cores left beside it.
ci:
	$(MAKE) --no-print-directory -j 2 ci-lane1 ci-lane2

ci-lane1:
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check

ci-lane2:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory own-check-cases

# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# Whole sign-off from a clean checkout. The layout is built first, so that
# sign-off never builds one, then the views, sign-off and the own checks, which
# run even when sign-off fails, so that every result is there to read.
SIGNOFF_THREADS := 8

signoff:
	$(MAKE) --no-print-directory -j 1 final
	$(MAKE) --no-print-directory views VIEWS_THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/llc_tag || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
