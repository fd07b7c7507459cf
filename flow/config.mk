# llc_tag synthesis settings for ORFS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# design
export PLATFORM = asap7
export DESIGN_NAME = llc_tag
export DESIGN_NICKNAME = llc_tag
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, all three threshold flavours; the first one gives the flops
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
MACRO_NAMES = fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Map adders by ABC, because the kit's full and half adders were slower at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# own script, with clock gating ahead of flip-flop mapping
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 2
