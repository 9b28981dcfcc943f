# After global placement

source [file join [file dirname [info script]] scan_chains.tcl]

# Connect the supplies of the cells that the stitching added
global_connect

# Set down the spare cell islands, off the chains and before the strip blockages go
source [file join [file dirname [info script]] .. common spares.tcl]

# Lift the channel and strip blockages
# They only keep the spine's logic out of the channel and the north strips during global placement. Repair buffers on the write-back
# bus and the clock tree's buffers to the stations must be free to sit in the channel, or they are legalized far
# from their wires.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL" && [$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "blockages: $lifted channel and strip blockages lifted after global placement"
