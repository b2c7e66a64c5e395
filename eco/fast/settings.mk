# the grade's settings that differ from release 1.2's, shared by both of its revisions
# (the range reads only those that act after its floorplan)

# two runs of the grade go side by side on the machine's 15 cores
export NUM_CORES = 7

# floorplan
# the gap between the residency and table macros, release 1.2's main cause of global-route
# overflow, is widened from 5 to 8 um. The 3 um come out of the table rows' pin channels
# (tag, sharer and waiter, 5 to 4 um each), which overflowed by 0 to 13 tracks in the
# trials, and not out of the port columns: taken from the columns, they left the range
# 911 tracks of overflow in the residency channels, the north strip and the decision band,
# and the egress column no room for the spare group of its north tile (runs/fast_trial.rst)
export PFU_CROSSING_GAP = 8.0
export PFU_TAG_CHANNEL = 4.0
export PFU_SHARER_CHANNEL = 4.0
export PFU_WAITER_CHANNEL = 4.0

# clock tree
# the step after the tree is release 1.2's with a buffer put back on any input that its
# repair left bare (eco/fast/cts_finish.tcl)
FAST_SETTINGS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PFU_CTS_FINISH_TCL = $(FAST_SETTINGS_DIR)../../flow/cts_finish.tcl
export POST_CTS_TCL = $(FAST_SETTINGS_DIR)cts_finish.tcl
