# release 1.5, range revision at 1.0 GHz: an ECO on the repaired base's final database, with
# the range's settings of release 1.2
RANGE_REPAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RANGE_REPAIR_DIR)../range/config.mk

export FLOW_VARIANT = range-repair

# inputs
export VERILOG_FILES = $(RANGE_REPAIR_DIR)../../build/range-repair/src/rtl/pfu.sv
export SDC_FILE = $(RANGE_REPAIR_DIR)../../constraints/pfu_func.sdc
