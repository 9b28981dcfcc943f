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

# Keep the top's logic out of the side strips
# The strips hold no pins, and their rows are too short for a spare island: in the first placement a logic cell
# that global placement left in the west strip stood 45 um from the nearest place for one, and with soft blockages
# two cells still stood there in the placement of the CI flow. The blockages stay for good; the taps are placed
# before them.
foreach {left right} [list $core_left $west_edge $east_edge $core_right] {
    create_blockage -region [list $left $strip_bottom $right $strip_top]
    puts [format "blockages: side strip from %.3f to %.3f um kept clear of the top's logic" $left $right]
}

