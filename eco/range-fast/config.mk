# the 1.05 GHz grade, range revision: an ECO on the grade's base final database, with the
# range's settings of release 1.2 and the grade's own below
RANGE_FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(RANGE_FAST_DIR)../range/config.mk

export FLOW_VARIANT = range-fast

# inputs: the grade's patched range sources and constraints at 952 ps
export VERILOG_FILES = $(RANGE_FAST_DIR)../../build/range-fast/src/rtl/pfu.sv
export SDC_FILE = $(RANGE_FAST_DIR)../../constraints/pfu_fast_func.sdc

include $(RANGE_FAST_DIR)../fast/settings.mk

# clock tree
# the tree's root, sized from the tree builder's BUFx12f, holds the range's mean arrival at the
# port registers to the grade's base (eco/fast/cts_finish.tcl). Timed on the range's layout
# with sign-off's extraction, the root as BUFx12f, BUFx10, BUFx8, BUFx6f and BUFx4f put the
# mean 7.8, 5.7, 1.9, 5.6 and -1.6 ps before the base's at SS (BUFx8: 1.4 at TT, 0.3 at FF)
export PFU_CLOCK_ROOT_CELL = BUFx8_ASAP7_75t_L
