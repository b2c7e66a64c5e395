# the grade's first floorplan in the trial: the gap widened to 9 um out of the ingress and
# egress columns, with release 1.2's pin channels
FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)config.mk

export PFU_CROSSING_GAP = 9.0
export PFU_TAG_CHANNEL = 5.0
export PFU_SHARER_CHANNEL = 5.0
export PFU_WAITER_CHANNEL = 5.0
