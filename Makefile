# llc_tag build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
SIGNOFF_CONFIG := signoff/llc_tag.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include model/model.mk

.PHONY: all ci function early floorplan-check signoff

all: place

# sources, bench and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

floorplan-check: place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

ci: function early floorplan-check

# whole sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/llc_tag
