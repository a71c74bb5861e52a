# the partitions go first, since the channel pins line up with theirs
source $::env(PROJECT_HOME)/flow/crb_top/partitions.tcl
source $::env(PROJECT_HOME)/flow/crb_top/pins.tcl
