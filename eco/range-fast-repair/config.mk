# release 1.5, range revision of the 1.05 GHz grade: an ECO on the grade's repaired base, with
# release 1.4's range settings
RANGE_FAST_REPAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RANGE_FAST_REPAIR_DIR)../range-fast/config.mk

export FLOW_VARIANT = range-fast-repair

# inputs
export VERILOG_FILES = $(RANGE_FAST_REPAIR_DIR)../../build/range-repair/src/rtl/pfu.sv
export SDC_FILE = $(RANGE_FAST_REPAIR_DIR)../../constraints/pfu_fast_func.sdc

# clock tree
# a delay cell ahead of the tree's root (eco/fast/cts_finish.tcl) holds the range's mean
# arrival at the port registers to its base's. Synthesized at high effort, the range has about
# 2,000 cells fewer than at the default effort, and its tree a level fewer than the base's: with
# release 1.4's root alone it reached its port registers 24.4, 18.9 and 15.5 ps before the base at SS, TT and FF.
# With HB1xp67 it lies +1.1, -1.5 and -2.5 ps from the base (both by sign-off's extraction);
# two SLVT buffers in its place, tried on one layout each, came 2 to 5 ps later
# (runs/release_1_5_1.rst). HB1xp67 is a delay cell that the repair may not use (the kit's flow
# bars the xp cells); here it is placed by name, beside the root, and nowhere else.
export PFU_CLOCK_ROOT_DELAY = HB1xp67_ASAP7_75t_L
