# ORFS design configuration for radar_detector (synthesis)
FLOW_DIR_ROOT := $(dir $(lastword $(MAKEFILE_LIST)))
include $(FLOW_DIR_ROOT)settings.mk

export DESIGN_NAME
export DESIGN_NICKNAME = $(DESIGN_NAME)
export PLATFORM

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(SDC_FUNC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR_ROOT)synth_canonicalize.tcl

# Macros
FAKERAMS = fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Libraries at the slow corner
export CORNER = $(SYNTH_CORNER)
export ASAP7_USE_VT

# Mapping for 1 GHz: own adder mapping off, no ABC pass inside synth
export ADDER_MAP_FILE =
export SYNTH_ARGS
export ABC_AREA
