# a trial floorplan of the grade: the residency channels widened from 6 to 7 um out of the gap,
# which keeps 6 um, with the grade's 4 um pin channels in the table rows
FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)config.mk

export PFU_CROSSING_GAP = 6.0
export PFU_RESIDENCY_CHANNEL = 7.0
