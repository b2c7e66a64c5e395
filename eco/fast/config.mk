# the 1.05 GHz grade, base revision: release 1.2's settings with the grade's own below
FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)../../flow/config.mk

export FLOW_VARIANT = fast

# inputs: the grade's patched sources and constraints at 952 ps
export VERILOG_FILES = $(FAST_DIR)../../build/fast/src/rtl/pfu.sv
export SDC_FILE = $(FAST_DIR)../../constraints/pfu_fast_func.sdc

include $(FAST_DIR)settings.mk
