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

# Read the layout settings, with the settings of an included file in its place
# A derivative's config includes release 1.4's and overrides some of its settings. Included paths may name the
# file's own folder and the variables set before them.
proc expand_setting {value variables folder} {
    set value [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "$folder/"] $value]
    dict for {name text} $variables {
        set value [string map [list "\$($name)" $text] $value]
    }
    while {[regexp {\$\(abspath ([^()]*)\)} $value whole path]} {
        set value [string map [list $whole [file normalize $path]] $value]
    }
    return $value
}

proc read_settings {path settings variables} {
    set folder [file dirname [file normalize $path]]
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    foreach line [split $text "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
            dict set variables $name [expand_setting $value $variables $folder]
        } elseif {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            set included [expand_setting $included $variables $folder]
            if {![file exists $included]} {
                error "top floorplan: $path includes $included, which does not exist"
            }
            lassign [read_settings $included $settings $variables] settings variables
        }
    }
    list $settings $variables
}

lassign [read_settings $config {} {}] settings variables
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    error "top floorplan: $config sets no MAX_ROUTING_LAYER"
}
proc setting {name} {
    global settings variables config
    if {![dict exists $settings $name]} {
        return ""
    }
    expand_setting [dict get $settings $name] $variables [file dirname [file normalize $config]]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
puts "top floorplan: checking $database with $config"
puts "top floorplan: die [microns [$die dx]] x [microns [$die dy]] um"

# Check the die against the locked goals of its outline, where the config names them
# The goals file holds die_area_um2 with a max and die_aspect with a min and a max.
set goals_file [setting CHECK_OUTLINE_GOALS]
if {$goals_file ne ""} {
    set problems {}
    set goals [dict create]
    set file [open $goals_file]
    set figure ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*\[\[goal\]\]} $line]} {
            set figure ""
        } elseif {[regexp {^\s*figure\s*=\s*"(\w+)"} $line -> figure]} {
        } elseif {$figure ne "" && [regexp {^\s*(min|max)\s*=\s*([0-9.]+)\s*$} $line -> bound value]} {
            dict set goals $figure $bound $value
        }
    }
    close $file
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set area [expr {$width * $height}]
    set aspect [expr {$width / $height}]
    puts [format "top floorplan: die area %.1f um2, aspect %.4f, goals from %s" $area $aspect $goals_file]
    if {![dict exists $goals die_area_um2 max]} {
        lappend problems "$goals_file gives no maximum of die_area_um2"
    } elseif {$area > [dict get $goals die_area_um2 max]} {
        lappend problems [format "die area %.1f um2 exceeds %s um2" $area [dict get $goals die_area_um2 max]]
    }
    if {![dict exists $goals die_aspect min] || ![dict exists $goals die_aspect max]} {
        lappend problems "$goals_file gives no minimum and maximum of die_aspect"
    } elseif {$aspect < [dict get $goals die_aspect min] || $aspect > [dict get $goals die_aspect max]} {
        lappend problems [format "die aspect %.4f lies outside %s to %s" $aspect [dict get $goals die_aspect min] [dict get $goals die_aspect max]]
    }
    verdict "outline" $problems
}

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
# The west column is mirrored so that every partition's fill pins face the spine. A config whose CHECK_ROWS is
# partitions splits the rows at the middle of the partitions' own height rather than the die's, for an outline
# with a band above them.
set problems {}
set row_centre $centre_y
if {[setting CHECK_ROWS] eq "partitions"} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
            lappend spans [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    if {[llength $spans]} {
        set row_centre [expr {([tcl::mathfunc::min {*}$spans] + [tcl::mathfunc::max {*}$spans]) / 2.0}]
    }
    puts [format "top floorplan: partition rows split at y = %.3f um" [ord::dbu_to_microns [expr {round($row_centre)}]]]
}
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
    set y_side [expr {[$box yMin] >= $row_centre ? "north" : ([$box yMax] <= $row_centre ? "south" : "across the centre")}]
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
    set column_gap [setting CHECK_COLUMN_GAP]
    foreach {west east} {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3} {
        set gap [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]
        if {$column_gap eq ""} {
            puts "top floorplan: spine between $west and $east [microns $gap] um"
            if {$gap <= 0} {
                lappend problems "$west and $east leave no spine"
            }
            continue
        }
        puts "top floorplan: channel between $west and $east [microns $gap] um"
        if {$gap < 0} {
            lappend problems "$west overlaps $east by [microns [expr {-$gap}]] um"
        } elseif {$gap > [ord::microns_to_dbu $column_gap]} {
            lappend problems "channel between $west and $east is [microns $gap] um, over $column_gap um"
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
# Where the config asks for it, the write-back pins stand in the band above the upper partitions
set writeback_band [setting CHECK_WRITEBACK]
if {$writeback_band ne "" && [dict size $boxes] == 4} {
    set band_bottom [tcl::mathfunc::max [[dict get $boxes u_quadrant0] yMax] [[dict get $boxes u_quadrant1] yMax]]
} elseif {$writeback_band ne ""} {
    set band_bottom [$die yMax]
}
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
    if {$writeback_band ne "" && [string match wb_* $name] && [$box yMin] < $band_bottom} {
        lappend problems "$name lies at y = [microns [$box yMin]] um, below the band from [microns $band_bottom] um"
    }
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
# The write-back bus crosses the spine there on M4 and M6. A config whose CHECK_BAND is north asks instead that
# every SRAM lie in the band above the upper partitions, which leaves both channels free of them.
set band_kind [setting CHECK_BAND]
set problems {}
if {[dict size $boxes] != 4} {
    lappend problems "the band needs all four partitions"
} elseif {$band_kind eq "north"} {
    set band_south [tcl::mathfunc::max [[dict get $boxes u_quadrant0] yMax] [[dict get $boxes u_quadrant1] yMax]]
    puts "top floorplan: north band from y = [microns $band_south] to [microns [$die yMax]] um"
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "tlu_quadrant"} {
            continue
        }
        incr macros
        if {[[$inst getBBox] yMin] < $band_south} {
            lappend problems "[$inst getName] ([$master getName]) reaches below the band to y = [microns [[$inst getBBox] yMin]] um"
        }
    }
    if {$macros == 0} {
        lappend problems "no SRAM found"
    }
    puts "top floorplan: $macros SRAMs outside the partitions"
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
verdict [expr {$band_kind eq "north" ? "north band" : "spine band"}] $problems

# Check the SRAMs' orientations, where the config lists them
# Each entry gives a master, a name pattern and the orientations that its instances take from west to east in
# turn, so that each pair of SRAMs faces its logic channel with its pins.
set orient_rules [setting CHECK_MACRO_ORIENT]
if {$orient_rules ne ""} {
    set problems {}
    foreach {master pattern orients} $orient_rules {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match *$pattern* [$inst getName]]} {
                lappend found [list $inst [[$inst getBBox] xMin]]
            }
        }
        if {![llength $found]} {
            lappend problems "no $master matches $pattern"
            continue
        }
        set orients [split $orients ,]
        set index 0
        set seen {}
        foreach entry [lsort -integer -index 1 $found] {
            set inst [lindex $entry 0]
            set expected [lindex $orients [expr {$index % [llength $orients]}]]
            lappend seen [$inst getOrient]
            if {[$inst getOrient] ne $expected} {
                lappend problems "[$inst getName] is [$inst getOrient], expected $expected"
            }
            incr index
        }
        puts "top floorplan: $master $pattern from west to east [join $seen {, }]"
    }
    verdict "macro orientations" $problems
}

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

# Trace the top's scan chains, where the config gives their number
# A core chain runs from its scan_in port through top flops into the partitions and from the last one to its
# scan_out port; the ring chain runs through top flops alone. Buffers, inverters and delay cells pass a link on.
set chain_count [setting CHECK_SCAN_CHAINS]
if {$chain_count ne ""} {
    set problems {}
    proc scan_targets {net} {
        set targets {}
        set pending [list $net]
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net in $seen} {
                continue
            }
            lappend seen $net
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend targets [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend targets [list flop $inst]
                } elseif {$master eq "tlu_quadrant" && [string match scan_in* $pin]} {
                    lappend targets [list partition $iterm]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        return $targets
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            incr flops
        }
    }
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$input getNet]
        set length 0
        set route {}
        while 1 {
            set targets [scan_targets $net]
            if {[llength $targets] != 1} {
                set names [lmap entry $targets {lassign $entry kind target; expr {$kind eq "port" ? $target : ($kind eq "flop" ? [$target getName] : "[[$target getInst] getName]/[[$target getMTerm] getName]")}}]
                lappend problems "chain $chain after $length flops reaches [llength $targets] scan inputs or ports, not one: [join $names {, }]"
                break
            }
            lassign [lindex $targets 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    lappend problems "chain $chain ends at $target"
                }
                break
            }
            if {$kind eq "partition"} {
                set inst [$target getInst]
                lappend route [$inst getName]
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
                if {$net eq "NULL"} {
                    lappend problems "chain $chain stops at [$inst getName]/scan_out\[$chain\]"
                    break
                }
                continue
            }
            if {[dict exists $visited $target]} {
                lappend problems "chain $chain reaches [$target getName] a second time"
                break
            }
            dict set visited $target $chain
            incr length
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $chain stops at [$target getName]"
                break
            }
        }
        lappend lengths $length
        puts "top floorplan: chain $chain of $length top flops[expr {[llength $route] ? " through [join $route {, }]" : ""}]"
    }
    if {[dict size $visited] != $flops} {
        lappend problems "chains hold [dict size $visited] of $flops top scan flops"
    }
    set core_lengths [lrange $lengths 0 end-1]
    if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        lappend problems "core chain lengths $core_lengths differ by more than one flop"
    }
    verdict "scan chains" $problems
}

# Report the verdict
if {[llength $failed]} {
    puts "top floorplan: FAIL ([join $failed {, }])"
    exit 1
}
puts "top floorplan: PASS"
