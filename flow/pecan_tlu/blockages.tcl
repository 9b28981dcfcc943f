# Channel placement blockages

set block [ord::get_db_block]

# Find the channel between the partition rows and the spine between the columns
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        dict set boxes [$inst getName] [$inst getBBox]
    }
}
set channel_bottom [ord::dbu_to_microns [[dict get $boxes u_quadrant2] yMax]]
set channel_top [ord::dbu_to_microns [[dict get $boxes u_quadrant0] yMin]]
set spine_left [ord::dbu_to_microns [[dict get $boxes u_quadrant0] xMax]]
set spine_right [ord::dbu_to_microns [[dict get $boxes u_quadrant1] xMin]]

# Keep the spine's logic out of the channel between the station fences and the spine
# The channel's horizontal tracks carry the write-back bus, and spine cells that spread into it crowded the
# bus where it enters the spine. The blockages are soft, so that the taps can stay, and are lifted after global
# placement.
set west_station_end [ord::dbu_to_microns [[lindex [[$block findRegion writeback_west_region] getBoundaries] 0] xMax]]
set east_station_start [ord::dbu_to_microns [[lindex [[$block findRegion writeback_east_region] getBoundaries] 0] xMin]]
foreach {left right} [list $west_station_end $spine_left $spine_right $east_station_start] {
    create_blockage -region [list $left $channel_bottom $right $channel_top] -soft
    puts [format "blockages: channel from %.2f to %.2f um kept for the bus" $left $right]
}

# Keep the spine's logic out of the north strips beside the spine
# The strips above the upper partitions are 8.64 um high and hold few pins, and the AXI master's ID tables that
# spread into the western one ran their read-out wires along it to the spine, hundreds of gcells over capacity.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom [ord::dbu_to_microns [[dict get $boxes u_quadrant0] yMax]]
foreach {left right} [list $core_left $spine_left $spine_right $core_right] {
    create_blockage -region [list $left $strip_bottom $right $core_top] -soft
    puts [format "blockages: north strip from %.2f to %.2f um kept clear of the spine's logic" $left $right]
}
