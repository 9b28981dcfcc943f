# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Read the level's settings
set spare_radius [ord::microns_to_dbu $::env(SPARE_RADIUS)]
set spare_reach [expr {$spare_radius - [ord::microns_to_dbu $::env(SPARE_MARGIN)]}]
set spare_pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set origin_x [ord::microns_to_dbu $origin_x]
set origin_y [ord::microns_to_dbu $origin_y]
set spare_half_width [ord::microns_to_dbu 2.0]
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: no master $::env(SPARE_TIE)"
}
foreach {kind master count} $::env(SPARE_MIX) {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: no master $master"
    }
}
set double_clock [expr {[info exists ::env(SPARE_DOUBLE_CLOCK)] ? $::env(SPARE_DOUBLE_CLOCK) : ""}]

# Collect the excluded fences, and the places kept free of islands: every fence and the level's own list
set excluded_boxes {}
foreach name $::env(SPARE_EXCLUDED_REGIONS) {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "spares: no region $name"
    }
    foreach box [$region getBoundaries] {
        lappend excluded_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepout_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach {left bottom right top} [expr {[info exists ::env(SPARE_KEEPOUT)] ? $::env(SPARE_KEEPOUT) : ""}] {
    lappend keepout_boxes [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}]
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

proc spare_outside_point {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
            continue
        }
        set x [expr {$x - $left < $right - $x ? $left - 1 : $right + 1}]
    }
    list $x $y
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_fenced {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        return 0
    }
    expr {[[$group getRegion] getName] in $::env(SPARE_EXCLUDED_REGIONS)}
}

# Tell a cell that only passes on the outputs of fenced registers, through buffers
proc spare_pass_through {inst} {
    set inputs 0
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        incr inputs
        set driver [[$pin getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        }
        if {$driver eq "NULL" || ![spare_fenced [$driver getInst]]} {
            return 0
        }
    }
    expr {$inputs > 0}
}

# Collect the rows by their lower edge
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Move a point off the rows to the nearest place on one, as legalization will
proc spare_legal_point {x y core_bottom} {
    set row_height $::spare_row_height
    set bottom [expr {$core_bottom + ($y - $core_bottom) / $row_height * $row_height}]
    if {[dict exists $::spare_rows $bottom]} {
        foreach span [dict get $::spare_rows $bottom] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                return [list $x $y]
            }
        }
    }
    set best [list $x $y]
    set best_distance Inf
    dict for {bottom spans} $::spare_rows {
        set row_y [expr {$bottom + $row_height / 2}]
        foreach span $spans {
            set row_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
            set distance [expr {hypot($row_x - $x, $row_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $row_x $row_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Collect the logic cells at their global placement, on the rows
set logic {}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(BUF|HB|ICG)} [$master getName]]} {
        continue
    }
    lassign [spare_centre $inst] x y
    if {[spare_fenced $inst] || [spare_inside $x $y $excluded_boxes] || [spare_pass_through $inst]} {
        incr left_out
        continue
    }
    lassign [spare_legal_point $x $y [$core yMin]] x y

    # Take a cell that would land in a fence it does not belong to to the fence's nearer end
    # The excluded fences span the channel's height, and such a cell stays out of them once placed: a scheduler
    # register that global placement left over a partition beside the top's west station fence was legalized
    # 11 um east of the fence, and the islands chosen without it left it 25.3 um from the nearest spare.
    if {[spare_inside $x $y $excluded_boxes]} {
        lassign [spare_outside_point $x $y $excluded_boxes] x y
    }
    lappend logic [list $x $y]
}
puts "spares: [llength $logic] logic cells to cover, $left_out in or behind the excluded fences left out"

# Cover the rows of the listed boxes in full, as if logic stood on them every 5 um
# Repairs after placement move cells where the rows allow: on the compact top the global route's repair moved an
# inverter 113 um from channel H into channel V, where it stood 26.5 um from the nearest island chosen on the
# placement. The boxes are in um, four numbers each.
set cover_points 0
foreach {left bottom right top} [expr {[info exists ::env(SPARE_COVER_BOXES)] ? $::env(SPARE_COVER_BOXES) : ""}] {
    for {set y $bottom} {$y <= $top + 1e-6} {set y [expr {$y + 5.0}]} {
        for {set x $left} {$x <= $right + 1e-6} {set x [expr {$x + 5.0}]} {
            lappend logic [spare_legal_point [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [$core yMin]]
            incr cover_points
        }
    }
}
if {$cover_points} {
    puts "spares: $cover_points points on the rows of the boxes to cover in full"
}

# Cut the rows into spans where an island may stand, clear of the kept places
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pieces [list [list [expr {[$box xMin] + $spare_half_width}] [expr {[$box xMax] - $spare_half_width}]]]
    foreach kept $keepout_boxes {
        lassign $kept left bottom right top
        if {$y < $bottom || $y > $top} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece low high
            lappend cut [list $low [expr {min($high, $left - $spare_half_width)}]]
            lappend cut [list [expr {max($low, $right + $spare_half_width)}] $high]
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece low high
        if {$low <= $high} {
            lappend spans [list $y $low $high]
        }
    }
}

# Move a lattice point to the nearest place in a span
proc spare_free_spot {x y spans} {
    set best {}
    set best_distance Inf
    foreach span $spans {
        lassign $span row_y low high
        set spot_x [expr {int(min(max($x, $low), $high))}]
        set distance [expr {hypot($spot_x - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $spot_x $row_y]
            set best_distance $distance
        }
    }
    return $best
}

# Place a candidate at every lattice point and square centre over the core and one pitch beyond it
# Where several points move to one spot, the one that moved least keeps it.
set first_column [expr {int(floor(double([$core xMin] - $origin_x) / $spare_pitch)) - 1}]
set last_column [expr {int(ceil(double([$core xMax] - $origin_x) / $spare_pitch)) + 1}]
set first_row [expr {int(floor(double([$core yMin] - $origin_y) / $spare_pitch)) - 1}]
set last_row [expr {int(ceil(double([$core yMax] - $origin_y) / $spare_pitch)) + 1}]
set points {}
foreach offset $::env(SPARE_LATTICE_OFFSETS) {
    for {set row $first_row} {$row <= $last_row} {incr row} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set point_x [expr {round($origin_x + ($column + $offset) * $spare_pitch)}]
            set point_y [expr {round($origin_y + ($row + $offset) * $spare_pitch)}]
            lassign [spare_free_spot $point_x $point_y $spans] x y
            lappend points [list $x $y $point_x $point_y [expr {hypot($x - $point_x, $y - $point_y)}]]
        }
    }
}
set candidates {}
foreach point [lsort -real -index 4 $points] {
    lassign $point x y
    set known 0
    foreach candidate $candidates {
        if {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y) < $spare_half_width} {
            set known 1
            break
        }
    }
    if {!$known} {
        lappend candidates $point
    }
}

# Choose islands until every logic cell lies within reach of one, the candidate that reaches most uncovered cells
# first; cells that no candidate reaches with the margin are then taken at the full radius
proc spare_choose {reach} {
    upvar #0 ::spare_uncovered uncovered
    set candidates $::spare_candidates
    set logic $::spare_logic
    set index 0
    foreach candidate $candidates {
        lassign $candidate x y
        set reached($index) {}
        foreach cell [array names uncovered] {
            lassign [lindex $logic $cell] cell_x cell_y
            if {hypot($cell_x - $x, $cell_y - $y) <= $reach} {
                lappend reached($index) $cell
            }
        }
        incr index
    }
    while {[array size uncovered]} {
        set best -1
        set best_count 0
        for {set index 0} {$index < [llength $candidates]} {incr index} {
            set count 0
            foreach cell $reached($index) {
                if {[info exists uncovered($cell)]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
        }
        if {$best < 0} {
            return
        }
        foreach cell $reached($best) {
            unset -nocomplain uncovered($cell)
        }
        if {[lindex $candidates $best] ni $::spare_chosen} {
            lappend ::spare_chosen [lindex $candidates $best]
        }
    }
}

set ::spare_candidates $candidates
set ::spare_logic $logic
set ::spare_chosen {}
array unset ::spare_uncovered
for {set cell 0} {$cell < [llength $logic]} {incr cell} {
    set ::spare_uncovered($cell) 1
}
spare_choose $spare_reach
if {[array size ::spare_uncovered]} {
    puts "spares: [array size ::spare_uncovered] logic cells beyond the margin of every candidate, taken at the full radius"
    spare_choose $spare_radius
}
if {[array size ::spare_uncovered]} {
    set cell [lindex [array names ::spare_uncovered] 0]
    lassign [lindex $logic $cell] x y
    error [format "spares: %d logic cells beyond reach of every lattice point, one at (%.2f, %.2f) um" \
        [array size ::spare_uncovered] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set chosen $::spare_chosen

# Number the islands from the north-west, row by row
set chosen [lsort -integer -index 0 $chosen]
set chosen [lsort -integer -decreasing -index 1 $chosen]

# Find the registers of the clock whose islands carry the mix twice
set doubled_registers {}
if {$double_clock ne ""} {
    foreach cell [all_registers -cells -clock $double_clock] {
        lappend doubled_registers [spare_centre [sta::sta_to_db_inst $cell]]
    }
    if {![llength $doubled_registers]} {
        error "spares: no registers of $double_clock"
    }
}

# Build each island: a tie cell and the mix, every input on the tie, outputs open
set island 0
set spare_count 0
foreach spot $chosen {
    incr island
    lassign $spot x y point_x point_y
    set prefix [format "spare_%02d" $island]
    set copies 1
    foreach register $doubled_registers {
        if {hypot([lindex $register 0] - $x, [lindex $register 1] - $y) <= $spare_radius} {
            set copies 2
            break
        }
    }

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach {kind master count} $::env(SPARE_MIX) {
            for {set n 0} {$n < $count} {incr n} {
                set number 0
                while {[$block findInst ${prefix}_${kind}${number}] ne "NULL"} {
                    incr number
                }
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}${number}]
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                        $pin connect $tie_net
                    }
                }
                lappend cells $inst
            }
        }
    }

    # Set the island down at its spot, for the detailed placer to legalize
    foreach inst $cells {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr spare_count [expr {[llength $cells] - 1}]
    set moved [expr {int(hypot($x - $point_x, $y - $point_y))}]
    puts [format "spares: island %s at (%.2f, %.2f) um, %d spares%s" $prefix [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [expr {[llength $cells] - 1}] \
        [expr {$moved > $spare_half_width ? [format ", %.1f um from its lattice point" [ord::dbu_to_microns $moved]] : ""}]]
}
global_connect
puts "spares: $island islands of $spare_count spares and $island tie cells"
