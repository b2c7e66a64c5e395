# the grade's settings that differ from release 1.2's, shared by both of its revisions
# (the range reads only those that act after its floorplan)

# two runs of the grade go side by side on the machine's 15 cores
export NUM_CORES = 7

# floorplan
# the gap between the residency and table macros, release 1.2's main cause of global-route
# overflow, is widened from 5 um; the width comes out of the ingress and egress columns
# (12.5 and 10.2 um in release 1.2), which keep 55% and 45% of what is left
export PFU_CROSSING_GAP = 9.0
