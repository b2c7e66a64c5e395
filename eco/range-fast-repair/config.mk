# release 1.5, range revision of the 1.05 GHz grade: an ECO on the grade's repaired base, with
# release 1.4's range settings
RANGE_FAST_REPAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RANGE_FAST_REPAIR_DIR)../range-fast/config.mk

export FLOW_VARIANT = range-fast-repair

# inputs
export VERILOG_FILES = $(RANGE_FAST_REPAIR_DIR)../../build/range-repair/src/rtl/pfu.sv
export SDC_FILE = $(RANGE_FAST_REPAIR_DIR)../../constraints/pfu_fast_func.sdc
