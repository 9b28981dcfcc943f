# Compact placement blockages

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the side strips beside the partition columns
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        dict set boxes [$inst getName] [$inst getBBox]
    }
}
set strip_bottom [ord::dbu_to_microns [[dict get $boxes u_quadrant2] yMin]]
set strip_top [ord::dbu_to_microns [[dict get $boxes u_quadrant0] yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set west_edge [ord::dbu_to_microns [[dict get $boxes u_quadrant0] xMin]]
set east_edge [ord::dbu_to_microns [[dict get $boxes u_quadrant1] xMax]]

# Keep the top's logic out of the side strips, beside each partition row
# The strips hold no pins, and their rows are too short for a spare island: in the first placement a logic cell
# that global placement left in the west strip stood 45 um from the nearest place for one, and with soft blockages
# two cells still stood there in the placement of the CI flow. Hard blockages keep every cell out. They end at the
# partitions' rows, so that the rows of channel H and the band keep their end cells; the rows under them lose
# theirs after the taps are placed (post_tapcell.tcl), since the detailed placer stops on an end cell under a hard
# blockage.
foreach row {u_quadrant0 u_quadrant2} {
    set bottom [ord::dbu_to_microns [[dict get $boxes $row] yMin]]
    set top [ord::dbu_to_microns [[dict get $boxes $row] yMax]]
    foreach {left right} [list $core_left $west_edge $east_edge $core_right] {
        create_blockage -region [list $left $bottom $right $top]
        puts [format "blockages: %.3f to %.3f um beside the partitions from %.2f to %.2f um kept clear of the top's logic" \
            $left $right $bottom $top]
    }
}

# Keep channel V clear of cells from channel H's level up to 21.6 um below the band's foot
# The channel carries the lower row's fill buses on its vertical layers, and the fill queues gather in its last
# 21.6 um under the band, which stay open. A placement with the whole channel open let the beat steering spill
# down it, 113 um2 of cells in the 20 um below that, and detailed routing stopped with 773 violations at the
# channel's mouth. The blockage is not soft, so post_tapcell.tcl takes the channel's rows out from under it, and
# the stretch holds no cell: its density figure of 20% is what global placement reads, and no row is left to fill.
# With the rows kept, a 20% cap and a full blockage inset from the rows' end cells both left over 290 violations
# in routing. The final database gets the rows back empty (final.tcl).
set channel_v_west [ord::dbu_to_microns [[dict get $boxes u_quadrant0] xMax]]
set channel_v_east [ord::dbu_to_microns [[dict get $boxes u_quadrant1] xMin]]
set channel_v_bottom [ord::dbu_to_microns [[dict get $boxes u_quadrant0] yMin]]
set channel_v_top [expr {[ord::dbu_to_microns [[dict get $boxes u_quadrant0] yMax]] - 21.6}]
create_blockage -region [list $channel_v_west $channel_v_bottom $channel_v_east $channel_v_top] -max_density 20
puts [format "blockages: channel V from %.2f to %.2f um blocked, its rows to be taken out" $channel_v_bottom $channel_v_top]
