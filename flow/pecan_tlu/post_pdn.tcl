# After the grid

source [file join [file dirname [info script]] channel_stacks.tcl]
source [file join [file dirname [info script]] partition_stacks.tcl]
