export DESIGN_NAME = pfu
export DESIGN_NICKNAME = pfu
export PLATFORM = asap7
export FLOW_VARIANT = base

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# inputs
export VERILOG_FILES = $(FLOW_DIR)../rtl/pfu.sv
export SDC_FILE = $(FLOW_DIR)../constraints/pfu_func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(PFU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PFU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PFU_MACROS = fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

# floorplan
export PFU_CORE_AREA = 23400
export PFU_ASPECT = 1.6
export PFU_UTILIZATION = 50
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 8
