# After the compact grid

source [file join [file dirname [info script]] .. pecan_tlu partition_stacks.tcl]
