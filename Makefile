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

# floorplan and scan targets, and the check seen to fail on a bad settings file
floorplan-check: place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	! FLOORPLAN_SETTINGS=tests/cases/floorplan_bank_west.tcl openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > build/flow/floorplan_bad_case.log 2>&1
	grep -q "FAIL pin bank_cmd" build/flow/floorplan_bad_case.log

ci: function early floorplan-check

# whole sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/llc_tag
	$(MAKE) own-checks
