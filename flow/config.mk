export DESIGN_NAME = pfu
export DESIGN_NICKNAME = pfu
export PLATFORM = asap7
export FLOW_VARIANT = base

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# inputs
export VERILOG_FILES = $(FLOW_DIR)../rtl/pfu.sv
export SDC_FILE = $(FLOW_DIR)../constraints/pfu_func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(PFU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PFU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PFU_MACROS = fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

# repair at both corners; the macros have one typical view, which serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the scan netlist of the frozen RTL has 5,208 um2 of cells, and the taps add about
# 0.75% of the core. At 50% of the core left by 11,352 um2 of macros that is a core
# of 22,100 um2. The channels are narrower than at the first placement, since the
# residency and table macros stand side by side in a core under 120 um high.
export PFU_CORE_AREA = 22100
export PFU_ASPECT = 1.6
export PFU_UTILIZATION = 50
export PFU_RESIDENCY_CHANNEL = 6.0
export PFU_SHARER_CHANNEL = 5.0
export PFU_TAG_CHANNEL = 5.0
export PFU_WAITER_CHANNEL = 5.0
export PFU_CROSSING_GAP = 5.0
export PFU_LEAST_COLUMN = 6.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PLACE_DENSITY = 0.62
# channel between the residency macros and the table rows
# every net between the north strip and the table band passes the 5 um channel, and over
# the macros on either side only M6 runs east to west, so global placement holds the
# channel to 25% density and swells cells sooner in congested bins. Of the densities
# tried, 25% left the least overflow at the first global route: 218 tracks, against 252
# at 50% and 331 with the channel open
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)channel_density.tcl
export PFU_TABLE_CHANNEL_DENSITY = 25
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.95 -routability_inflation_ratio_coef 4 \
                               -routability_max_inflation_ratio 4
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# spare cells for metal-only changes, placed fixed once global placement has spread the
# cells (see the specification's floorplan section for the mix, the tiles and the reach)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)after_global_place.tcl
export PFU_SPARES_TCL = $(FLOW_DIR)spares.tcl
export PFU_SPARE_PREFIX = eco_spare_
export PFU_SPARE_MIX = INVx1_ASAP7_75t_L:4 INVx4_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:3 BUFx4_ASAP7_75t_L:2 \
                       NAND2xp67_ASAP7_75t_L:3 NOR2xp67_ASAP7_75t_L:3 AO21x1_ASAP7_75t_L:2 AO22x1_ASAP7_75t_L:1 \
                       OA21x2_ASAP7_75t_L:2 OA22x2_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 \
                       SDFHx1_ASAP7_75t_L:3 ICGx1_ASAP7_75t_L:1
export PFU_SPARE_TIES = TIELOx1_ASAP7_75t_L:2 TIEHIx1_ASAP7_75t_L:1
export PFU_SPARE_PITCH = 32
export PFU_SPARE_REACH = 25
export PFU_SPARE_HALO = 2.0
export PFU_SPARE_CHANNEL = 10.0
export PFU_SPARE_GROUP_WIDTH = 5.4

# clock tree
# the tree is built without the builder's own rule, and the finishing script gives the
# trunk a double rule. The repair after the tree runs there too, once the constraints
# are read again.
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
# each macro's clock gate is sized for the 25 fF pin, whose slew at SS the macro views hold
# to 227 ps, and stands within a few rows of it
export PFU_MACRO_GATE_CELL = ICGx4_ASAP7_75t_L
export PFU_MACRO_GATE_REACH = 6.0
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export PFU_SCAN_REORDER_TCL = $(FLOW_DIR)scan_reorder.tcl
# the tree builder may otherwise spend up to a tenth of the period on skew for timing,
# which spread the port registers over 41 ps at SS against the specification's 30 ps
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -max_skew 20 -may_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
export PFU_FUNC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# threshold recovery after the last repair
# the margin covers the step from global-route estimates to the extraction of sign-off
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)vt_recovery.tcl
export PFU_VT_RECOVERY_MARGIN = 25

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# final report
# M8 and M9 have no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_layers.tcl

export NUM_CORES = 8
