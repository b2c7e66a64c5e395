ECO_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)../../flow/config.mk

export FLOW_VARIANT = range

# inputs
# the netlist comes from the range's own synthesis of the patched copy
export VERILOG_FILES = $(ECO_DIR)../../build/range/src/rtl/pfu.sv

# floorplan
# outline, rows, tracks, pins, macros, keep-outs and grid come from the base's final DEF,
# reduced to what a floorplan read takes. The base's outline, pin and macro scripts stay
# out, and so does the grid script.
export FLOORPLAN_DEF = $(WORK_HOME)/base_floorplan.def
export PRE_FLOORPLAN_TCL = $(ECO_DIR)supplies.tcl
export POST_FLOORPLAN_TCL = $(ECO_DIR)floorplan.tcl
export IO_CONSTRAINTS =
export PDN_TCL = $(ECO_DIR)pdn.tcl

# spares
# the base's spare cells, names, masters, places and orientations, taken from its final DEF
export PFU_SPARES_DEF = $(WORK_HOME)/base_spares.def

# placement and repair
# global routing of the first range layout overflowed 455 edges, most of them on M6 in
# the channel between the residency macros and the table rows, through which every net
# between the north strip and the table band passes, and over the macros on either side,
# where M6 is the only layer running east to west. The channel is held to half density
# and the placer swells cells sooner and further in congested bins, which left 308.
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ECO_DIR)blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(ECO_DIR)after_global_place.tcl
export PFU_TABLE_CHANNEL_DENSITY = 50
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.95 -routability_inflation_ratio_coef 4 \
                               -routability_max_inflation_ratio 4
export HOLD_SLACK_MARGIN = 15

# clock tree
# the tree builder's bound alone is used up by its reserve for routing, so the base's
# 20 ps and 10 ps give the same tree, whose port registers spread over 30.0 ps at SS after
# routing and reach them 12.5 ps later than the base's. Without a bound the repair leaves
# the tree as built: 24.7 ps at SS, and within 3.1 ps of the base's mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 0 -may_skew 0
