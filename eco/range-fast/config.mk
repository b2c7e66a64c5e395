# the 1.05 GHz grade, range revision: an ECO on the grade's base final database, with the
# range's settings of release 1.2 and the grade's own below
RANGE_FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RANGE_FAST_DIR)../range/config.mk

export FLOW_VARIANT = range-fast

# inputs: the grade's patched range sources and constraints at 952 ps
export VERILOG_FILES = $(RANGE_FAST_DIR)../../build/range-fast/src/rtl/pfu.sv
export SDC_FILE = $(RANGE_FAST_DIR)../../constraints/pfu_fast_func.sdc

include $(RANGE_FAST_DIR)../fast/settings.mk
