# Write-back station regions

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the channel between the partition rows
set rows {}
set strip_west [$core xMax]
set strip_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        set box [$inst getBBox]
        lappend rows [$box yMin] [$box yMax]
        set strip_west [expr {min($strip_west, [$box xMin])}]
        set strip_east [expr {max($strip_east, [$box xMax])}]
    }
}
set rows [lsort -integer -unique $rows]
set channel_bottom [lindex $rows 1]
set channel_top [lindex $rows 2]

# Hold each station at its own end of the channel
# Each station has the whole period between the two stations but only its edge's budget to its pins, so the placer
# would otherwise pull it inward along the bus.
set station_length [ord::microns_to_dbu 30.0]
foreach station {u_writeback_west u_writeback_east} side {west east} {
    if {$side eq "west"} {
        set left [$core xMin]
        set right [expr {$left + $station_length}]
    } else {
        set right [$core xMax]
        set left [expr {$right - $station_length}]
    }
    set region [odb::dbRegion_create $block ${station}_region]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $channel_bottom $right $channel_top

    # Add the edge strip beside the partitions, where the bus pins that lie above and below the channel are
    set pins_low $channel_top
    set pins_high $channel_bottom
    foreach bterm [$block getBTerms] {
        if {[string match [expr {$side eq "west" ? "wb_in*" : "wb_out*"}] [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set pins_low [expr {min($pins_low, [$box yMin])}]
            set pins_high [expr {max($pins_high, [$box yMax])}]
        }
    }
    if {$side eq "west"} {
        odb::dbBox_create $region $left $pins_low $strip_west $pins_high
    } else {
        odb::dbBox_create $region $strip_east $pins_low $right $pins_high
    }
    set group [odb::dbGroup_create $region ${station}_group]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "${station}.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "regions: no cells of $station"
    }
    puts "regions: $members cells of $station held at the $side end of the channel"
}
