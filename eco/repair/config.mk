# release 1.5, base revision at 1.0 GHz: release 1.2's settings on the repaired sources
REPAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(REPAIR_DIR)../../flow/config.mk

export FLOW_VARIANT = repair

# inputs
export VERILOG_FILES = $(REPAIR_DIR)../../build/repair/src/rtl/pfu.sv
export SDC_FILE = $(REPAIR_DIR)../../constraints/pfu_func.sdc
