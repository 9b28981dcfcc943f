# Top floorplan check

source [file join [file dirname [info script]] pin_order.tcl]

set database $::env(CHECK_DB)
set config $::env(CHECK_CONFIG)
set failed {}

proc verdict {check problems} {
    global failed
    if {[llength $problems] == 0} {
        puts "top floorplan: $check PASS"
        return
    }
    puts "top floorplan: $check FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "top floorplan:   $problem"
    }
    if {[llength $problems] > 20} {
        puts "top floorplan:   and [expr {[llength $problems] - 20}] more"
    }
    lappend failed $check
}

proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# Read the layout settings
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    error "top floorplan: $config sets no MAX_ROUTING_LAYER"
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
puts "top floorplan: checking $database with $config"
puts "top floorplan: die [microns [$die dx]] x [microns [$die dy]] um"

# Count threshold flavours of the standard cells
# Taps, fill and decaps are left out, as are the partitions and SRAMs, whose cells count in their own levels.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set problems {}
if {$cells == 0} {
    lappend problems "no standard cell found"
    set share 0.0
} else {
    set share [expr {100.0 * $slvt / $cells}]
}
if {$share > 32.0} {
    lappend problems [format "SLVT share %.2f%% exceeds 32%%" $share]
}
puts [format "top floorplan: SLVT %d of %d standard cells, %.2f%%" $slvt $cells $share]
verdict "SLVT share" $problems

# Check the partition placements
# The west column is mirrored so that every partition's fill pins face the spine.
set problems {}
set boxes [dict create]
foreach {name orient side row} {
    u_quadrant0 MY west north
    u_quadrant1 R0 east north
    u_quadrant2 MY west south
    u_quadrant3 R0 east south
} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tlu_quadrant"} {
        lappend problems "no tlu_quadrant instance $name"
        continue
    }
    if {![$inst isPlaced]} {
        lappend problems "$name is [$inst getPlacementStatus], not placed"
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    puts "top floorplan: $name [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
    if {[$inst getOrient] ne $orient} {
        lappend problems "$name is [$inst getOrient], expected $orient"
    }
    set x_side [expr {[$box xMax] <= $centre_x ? "west" : ([$box xMin] >= $centre_x ? "east" : "across the centre")}]
    if {$x_side ne $side} {
        lappend problems "$name lies $x_side, expected $side"
    }
    set y_side [expr {[$box yMin] >= $centre_y ? "north" : ([$box yMax] <= $centre_y ? "south" : "across the centre")}]
    if {$y_side ne $row} {
        lappend problems "$name lies $y_side, expected $row"
    }
}
verdict "partition placement" $problems

# Measure the channel between the partition rows and the spine between the columns
set problems {}
if {[dict size $boxes] != 4} {
    lappend problems "channel and spine need all four partitions"
} else {
    foreach {upper lower} {u_quadrant0 u_quadrant2 u_quadrant1 u_quadrant3} {
        set gap [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]
        puts "top floorplan: channel between $upper and $lower [microns $gap] um"
        if {$gap < 0} {
            lappend problems "$upper overlaps $lower by [microns [expr {-$gap}]] um"
        } elseif {$gap > [ord::microns_to_dbu 12.0]} {
            lappend problems "channel between $upper and $lower is [microns $gap] um, over 12 um"
        }
    }
    foreach {west east} {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} {
        set gap [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]
        puts "top floorplan: spine between $west and $east [microns $gap] um"
        if {$gap <= 0} {
            lappend problems "$west and $east leave no spine"
        }
    }
}
verdict "channel" $problems

# Check the pin sides
# Ports that no rule names fail, so that a new port gets a side before it lands.
set rules {
    axi_*       north
    core_clk    north
    read0_*     {south west}
    read2_*     {south west}
    read1_*     {south east}
    read3_*     {south east}
    wb_in*      west
    wb_out*     east
    ring_*      west
    scan_*      west
    core_rst_n  west
    test_mode   west
}
set problems {}
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach {pattern expected} $rules {
        if {[string match $pattern $name]} {
            set rule $expected
            break
        }
    }
    if {$rule eq ""} {
        lappend problems "$name has no side rule"
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend problems "$name has no pin"
        continue
    }
    set box [$bterm getBBox]
    set edge inside
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    }
    dict incr sides $edge
    lassign $rule expected half
    if {$edge ne $expected} {
        lappend problems "$name lies $edge, expected $expected"
    } elseif {$half eq "west" && [$box xMax] > $centre_x} {
        lappend problems "$name lies east of the die centre, expected west"
    } elseif {$half eq "east" && [$box xMin] < $centre_x} {
        lappend problems "$name lies west of the die centre, expected east"
    }
}
puts "top floorplan: signal pins by edge $sides"
verdict "pin sides" $problems

# Check every pin's edge, layer and place in the order of the pin order file
# CHECK_PIN_ORDER names another file, so that a wrong order can be shown to fail.
set pin_order [file join [file dirname $config] pin_order.txt]
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_order $::env(CHECK_PIN_ORDER)
}
puts "top floorplan: pin order from $pin_order"
if {[catch {pin_order_problems $block $pin_order} problems]} {
    set problems [list $problems]
}
verdict "pin order" $problems

# Check that no SRAM lies in the band across the spine at the channel's height
# The write-back bus crosses the spine there on M4 and M6.
set problems {}
if {[dict size $boxes] != 4} {
    lappend problems "the band needs all four partitions"
} else {
    set band_west [tcl::mathfunc::max [[dict get $boxes u_quadrant0] xMax] [[dict get $boxes u_quadrant2] xMax]]
    set band_east [tcl::mathfunc::min [[dict get $boxes u_quadrant1] xMin] [[dict get $boxes u_quadrant3] xMin]]
    set band_south [tcl::mathfunc::max [[dict get $boxes u_quadrant2] yMax] [[dict get $boxes u_quadrant3] yMax]]
    set band_north [tcl::mathfunc::min [[dict get $boxes u_quadrant0] yMin] [[dict get $boxes u_quadrant1] yMin]]
    puts "top floorplan: band from ([microns $band_west], [microns $band_south]) to ([microns $band_east], [microns $band_north])"
    if {$band_west >= $band_east || $band_south >= $band_north} {
        lappend problems "the partitions leave no band across the spine"
    }
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "tlu_quadrant"} {
            continue
        }
        incr macros
        set box [$inst getBBox]
        if {[$box xMin] < $band_east && $band_west < [$box xMax] && [$box yMin] < $band_north && $band_south < [$box yMax]} {
            lappend problems "[$inst getName] ([$master getName]) reaches into the band"
        }
    }
    if {$macros == 0} {
        lappend problems "no SRAM found"
    }
    puts "top floorplan: $macros SRAMs outside the partitions"
}
verdict "spine band" $problems

# Check the routing layers: signal pins at most on M7
set problems {}
set limit_layer [$tech findLayer M7]
set limit [$limit_layer getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], expected M7"
}
if {[$block getMaxRoutingLayer] > $limit} {
    lappend problems "the database routes up to level [$block getMaxRoutingLayer], above M7"
}
set layers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            dict incr layers [$layer getName]
            if {[$layer getRoutingLevel] > $limit} {
                lappend problems "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
puts "top floorplan: signal pin shapes by layer $layers"
verdict "routing layers" $problems

# Report the verdict
if {[llength $failed]} {
    puts "top floorplan: FAIL ([join $failed {, }])"
    exit 1
}
puts "top floorplan: PASS"
