# the channel's partial blockage comes off first, then the base's spares go in where the
# base has them
set here [file dirname [file normalize [info script]]]
source $here/blockages_remove.tcl
source $here/../../flow/spares.tcl
