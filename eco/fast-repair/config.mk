# release 1.5, base revision of the 1.05 GHz grade: release 1.4's settings on the repaired sources
FAST_REPAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FAST_REPAIR_DIR)../fast/config.mk

export FLOW_VARIANT = fast-repair

# inputs
export VERILOG_FILES = $(FAST_REPAIR_DIR)../../build/repair/src/rtl/pfu.sv
export SDC_FILE = $(FAST_REPAIR_DIR)../../constraints/pfu_fast_func.sdc
