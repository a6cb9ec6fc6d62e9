# design
export DESIGN_NAME = gather_engine
export DESIGN_NICKNAME = gather_engine
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export CORE_UTILIZATION = 47
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MACRO_PLACE_HALO = 1 1

# placement
export PLACE_DENSITY = 0.62
export MAX_ROUTING_LAYER = M7

# repair corners
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
