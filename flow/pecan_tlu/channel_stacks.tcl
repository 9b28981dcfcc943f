# Rail stacks in the channel's west end

# Keep the M2 to M5 stacks of every second M5 strap of each net in the channel's west end
# The write-back bus enters there from its pins, and its station, its hold cells and the bus itself need the
# horizontal tracks of M2 and M4 that the stacks at every strap and rail block: in the first layouts at 833 ps,
# a trial with every stack kept overflowed the global route there by 1,049 tracks over the derated capacity,
# against 643 with the stacks of every fourth strap. With every fourth strap, 21.6 um apart, sign-off's static IR
# drop at 1.2 GHz power read 3.06% of VDD at x = 32 um in the west station, over the 2.5% that the top allows, so
# every second strap of each net keeps its stacks, 10.8 um apart. The count starts at each net's westmost strap,
# the only one that the short rails of the rows beside the partitions' halos reach.
set block [ord::get_db_block]
set channel_bottom [[[$block findInst u_quadrant2] getBBox] yMax]
set channel_top [[[$block findInst u_quadrant0] getBBox] yMin]
set west_end [ord::microns_to_dbu 60.0]
set kept 0
set removed 0
set columns 0
foreach name {VDD VSS} {
    set stacks [dict create]
    set patches [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                # The grid's short M3 patches under a stack go with it, or they float
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer in {M3 M4} && [$box getDX] < [ord::microns_to_dbu 0.5] && [$box getDY] < [ord::microns_to_dbu 0.5] &&
                        $x < $west_end && $y > $channel_bottom && $y < $channel_top} {
                    dict lappend patches $x $box
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set bottom [$via getBottomLayer]
            if {[$bottom getName] ni {M2 M3 M4}} {
                continue
            }
            lassign [$box getViaXY] x y
            if {$x < $west_end && $y > $channel_bottom && $y < $channel_top} {
                dict lappend stacks $x $box
            }
        }
    }

    # Keep the westmost strap of the net and every second after it
    set net_columns [lsort -integer [dict keys $stacks]]
    incr columns [llength $net_columns]
    foreach x $net_columns index [lsearch -all $net_columns *] {
        if {$index % 2 == 0} {
            incr kept [llength [dict get $stacks $x]]
            continue
        }
        foreach box [concat [dict get $stacks $x] [expr {[dict exists $patches $x] ? [dict get $patches $x] : {}}]] {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "grid: $columns stack columns of both nets in the channel's west end, $kept vias kept, $removed vias and patches taken out"
