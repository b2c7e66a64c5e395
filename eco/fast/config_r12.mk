# the trial of the grade on release 1.2's floorplan: the grade's settings with release 1.2's
# macro places, gap and channels
FAST_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FAST_DIR)config.mk

export PFU_CROSSING_GAP = 5.0
export PFU_TAG_CHANNEL = 5.0
export PFU_SHARER_CHANNEL = 5.0
export PFU_WAITER_CHANNEL = 5.0
