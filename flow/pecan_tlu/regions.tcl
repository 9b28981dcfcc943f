# Station regions

set block [ord::get_db_block]
set core [$block getCoreArea]

# Fence the stations without keeping other cells out
# Clock, hold and repair buffers join no group, so an exclusive fence pushed the stations' clock buffers and
# the hold buffers of their inputs out of it, and their wires doubled back through the channel.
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
        set area [expr {$area + [ord::dbu_to_microns [expr {$right - $left}]] * [ord::dbu_to_microns [expr {$top - $bottom}]]}]
    }
    puts [format "regions: %d cells of %s in %s, %.0f um2" $members [join $stations ", "] $name $area]
}

# Find the partition columns and the channel between the partition rows
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        dict set columns [$inst getName] [$inst getBBox]
    }
}
set channel_bottom [[dict get $columns u_quadrant2] yMax]
set channel_top [[dict get $columns u_quadrant0] yMin]
set west_edge [[dict get $columns u_quadrant0] xMin]
set east_edge [[dict get $columns u_quadrant1] xMax]

# Hold each write-back station near its own end of the channel
# Each station has the whole period between the two stations but only its edge's budget to its pins, so the placer
# would otherwise pull it inward along the bus. The first 6 um of the channel beside each side strip stay out of
# the fence for the port buffers, which join no group. Right against the strip, the fence's registers, those cells
# and the bus together took more horizontal tracks than the channel has. The fence ends 0.7 um short of the upper
# west partition's first read pin. From 10 um in it reached 3 um past that pin, and global route ended 34 tracks
# over capacity, 15 of them in two columns of gcells there where the registers' wires met the read data's vias;
# from 6 um in it ended 6 tracks over.
set station_length [ord::microns_to_dbu 30.0]
set station_offset [ord::microns_to_dbu 6.0]
fence $block writeback_west [list [list [expr {$west_edge + $station_offset}] $channel_bottom \
    [expr {$west_edge + $station_offset + $station_length}] $channel_top]] u_writeback_west
fence $block writeback_east [list [list [expr {$east_edge - $station_offset - $station_length}] $channel_bottom \
    [expr {$east_edge - $station_offset}] $channel_top]] u_writeback_east

# Hold the read stations of each column in the south strip, under the read pins of both its partitions
# The fence spans the read pins with some room on each side, and leaves a band of eight rows along the edge
# open for the port buffers and inverters.
set south_bottom [expr {[$core yMin] + [ord::microns_to_dbu 2.16]}]
set south_top [[dict get $columns u_quadrant2] yMin]
set margin [ord::microns_to_dbu 16.0]
foreach name {read_west read_east} stations {{u_read_station0 u_read_station2} {u_read_station1 u_read_station3}} {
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
    fence $block $name [list [list [expr {$left - $margin}] $south_bottom [expr {$right + $margin}] $south_top]] $stations
}

# Hold the core reset synchronizer in the spine, halfway between the partition rows' reset pins
# Left free, it stood in the north strip by the reset pin, 330 um of wire from the lower east partition's reset
# pin, which then used 397 ps of its 400 ps budget in flat timing.
set spine_middle [expr {([[dict get $columns u_quadrant0] xMax] + [[dict get $columns u_quadrant1] xMin]) / 2}]
set reset_middle [expr {([[dict get $columns u_quadrant0] yMin] + [[dict get $columns u_quadrant2] yMax]) / 2 + [ord::microns_to_dbu 40.0]}]
set reset_half [ord::microns_to_dbu 5.0]
fence $block core_reset [list [list [expr {$spine_middle - 2 * $reset_half}] [expr {$reset_middle - $reset_half}] \
    [expr {$spine_middle + 2 * $reset_half}] [expr {$reset_middle + $reset_half}]]] u_core_reset_sync
