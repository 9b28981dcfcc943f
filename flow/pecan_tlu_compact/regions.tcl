# Compact station regions

set block [ord::get_db_block]
set core [$block getCoreArea]

# Fence the stations without keeping other cells out
# Clock, hold and repair buffers join no group, so an exclusive fence would push the stations' clock buffers and
# the hold buffers of their inputs out of it.
proc fence {block name boxes stations} {
    set region [odb::dbRegion_create $block ${name}_region]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region ${name}_group]
    set members 0
    foreach inst [$block getInsts] {
        foreach station $stations {
            if {[string match "${station}.*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        error "regions: no cells of $stations"
    }
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        if {$left >= $right || $bottom >= $top} {
            error "regions: $name has an empty box"
        }
        set area [expr {$area + [ord::dbu_to_microns [expr {$right - $left}]] * [ord::dbu_to_microns [expr {$top - $bottom}]]}]
    }
    puts [format "regions: %d cells of %s in %s, %.0f um2" $members [join $stations ", "] $name $area]
}

proc pin_span {block pattern} {
    set low Inf
    set high -Inf
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    if {$low == Inf} {
        error "regions: no pin matches $pattern"
    }
    list $low $high
}

# Find the partitions, channel V between the columns and the band above the upper row
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        dict set boxes [$inst getName] [$inst getBBox]
    }
}
set band_bottom [[dict get $boxes u_quadrant0] yMax]
set channel_west [[dict get $boxes u_quadrant0] xMax]
set channel_east [[dict get $boxes u_quadrant1] xMin]
set channel_middle [expr {($channel_west + $channel_east) / 2}]

# Hold each write-back station by its own edge, level with its pins
# Each station has the whole period between the two stations but only its edge's budget to its pins, so the placer
# would otherwise pull it inward along the bus. The first 6 um from the core's edge stay out of the fence for the
# port buffers and the hold cells of wb_in, which join no group.
set station_depth [ord::microns_to_dbu 12.0]
set station_offset [ord::microns_to_dbu 6.0]
set station_margin [ord::microns_to_dbu 2.16]
set station_floor [expr {$band_bottom + [ord::microns_to_dbu 1.08]}]
foreach station {west east} pattern {wb_in* wb_out*} {
    lassign [pin_span $block $pattern] low high
    if {$station eq "west"} {
        set left [expr {[$core xMin] + $station_offset}]
    } else {
        set left [expr {[$core xMax] - $station_offset - $station_depth}]
    }
    fence $block writeback_$station [list [list $left [expr {max($station_floor, $low - $station_margin)}] \
        [expr {$left + $station_depth}] [expr {$high + $station_margin}]]] u_writeback_$station
}

# Hold the read stations of each column in the south strip, under the read pins of both its partitions
# The fence spans the read pins with some room on each side, within the column's half of the die, and leaves a
# band of eight rows along the edge open for the port buffers and inverters.
set south_bottom [expr {[$core yMin] + [ord::microns_to_dbu 2.16]}]
set south_top [[dict get $boxes u_quadrant2] yMin]
set margin [ord::microns_to_dbu 16.0]
foreach name {read_west read_east} stations {{u_read_station0 u_read_station2} {u_read_station1 u_read_station3}} \
        low_limit [list [$core xMin] $channel_middle] high_limit [list $channel_middle [$core xMax]] {
    set left [$core xMax]
    set right [$core xMin]
    foreach station $stations {
        regexp {[0-9]+$} $station port
        foreach bterm [$block getBTerms] {
            if {[string match "read${port}_*" [$bterm getName]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set left [expr {min($left, [$box xMin])}]
                set right [expr {max($right, [$box xMax])}]
            }
        }
    }
    if {$left >= $right} {
        error "regions: no read pins of $stations"
    }
    set left [expr {max($low_limit, $left - $margin)}]
    set right [expr {min($high_limit, $right + $margin)}]
    fence $block $name [list [list $left $south_bottom $right $south_top]] $stations
}

# Hold the core reset synchronizer in the band, just above channel V
# Both channels hold no register, so the synchronizer stands at the foot of the band between the columns, about
# equally far from the four partitions' reset pins.
set channel_west [[[$block findInst u_quadrant0] getBBox] xMax]
set channel_east [[[$block findInst u_quadrant1] getBBox] xMin]
set reset_x [expr {($channel_west + $channel_east) / 2}]
set reset_bottom [expr {[[[$block findInst u_quadrant0] getBBox] yMax] + [ord::microns_to_dbu 1.08]}]
set reset_half [ord::microns_to_dbu 5.0]
fence $block core_reset [list [list [expr {$reset_x - $reset_half}] $reset_bottom [expr {$reset_x + $reset_half}] \
    [expr {$reset_bottom + 2 * $reset_half}]]] u_core_reset_sync
