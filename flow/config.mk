# Haddock-OBR design configuration for ORFS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = haddock_obr
export DESIGN_NICKNAME = haddock_obr
export PLATFORM = asap7

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/haddock_obr_func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners
# The stock flow repairs at one corner only. Both are loaded so that setup is
# repaired at WC and hold at BC, as sign-off times them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# ABC builds the adders itself. The stock FAx1 and HAxp5 map is slow at this clock.
export ADDER_MAP_FILE :=

# Floorplan, pins, power grid and placement
ifneq ($(wildcard $(PROJECT_DIR)/flow/floorplan.mk),)
include $(PROJECT_DIR)/flow/floorplan.mk
else
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 2
endif


# Repair margins, routing and the stages after placement
-include $(PROJECT_DIR)/flow/backend.mk
