# Partition floorplan and scan check

source [file join [file dirname [info script]] pin_order.tcl]

set database $::env(CHECK_DB)
set config $::env(CHECK_CONFIG)
set failed {}

proc verdict {check problems} {
    global failed
    if {[llength $problems] == 0} {
        puts "floorplan: $check PASS"
        return
    }
    puts "floorplan: $check FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "floorplan:   $problem"
    }
    if {[llength $problems] > 20} {
        puts "floorplan:   and [expr {[llength $problems] - 20}] more"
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
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $name]} {
        error "floorplan: $config sets no $name"
    }
}

# Read the floorplan's own settings, where a layout gives them
# Release 1.4's partition gives none: its fill port faces the spine on the west edge, and its bank places and chain
# ends are left unchecked.
set fill_edge west
if {[dict exists $settings CHECK_FILL_EDGE]} {
    set fill_edge [dict get $settings CHECK_FILL_EDGE]
    if {$fill_edge ni {north west}} {
        error "floorplan: $config sets CHECK_FILL_EDGE to $fill_edge, expected north or west"
    }
}
set bank_columns {}
set bank_rows {}
if {[dict exists $settings CHECK_BANK_COLUMNS] || [dict exists $settings CHECK_BANK_ROWS]} {
    foreach name {CHECK_BANK_COLUMNS CHECK_BANK_ROWS} count {4 2} {
        if {![dict exists $settings $name] || [llength [dict get $settings $name]] != $count} {
            error "floorplan: $config needs $count values in $name"
        }
    }
    set bank_columns [dict get $settings CHECK_BANK_COLUMNS]
    set bank_rows [dict get $settings CHECK_BANK_ROWS]
}
set chain_end_edge ""
if {[dict exists $settings CHECK_CHAIN_END_EDGE]} {
    set chain_end_edge [dict get $settings CHECK_CHAIN_END_EDGE]
    if {$chain_end_edge ni {north south east west} || ![dict exists $settings CHECK_CHAIN_END_REACH]} {
        error "floorplan: $config needs an edge in CHECK_CHAIN_END_EDGE and a distance in CHECK_CHAIN_END_REACH"
    }
    set chain_end_reach [dict get $settings CHECK_CHAIN_END_REACH]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan: checking $database with $config"

# Check utilization against 54% of the core
# Macros and taps count, as in the flow's own figure, and filler and decap cells do not. The band of 52% to 56%
# covers the outline's width steps of 0.432 um (0.2 points) and what repair adds after global placement. A
# finished database (CHECK_STAGE final) also holds the cells of the later repairs, so its figure is reported and
# not judged.
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed final}} {
    error "floorplan: unknown CHECK_STAGE $stage"
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "floorplan: utilization %.1f%% of %.1f um2" $utilization [expr {[$core dx] * double([$core dy]) / 1e6}]]
if {$stage eq "final"} {
    puts "floorplan: utilization not judged on a finished database"
} else {
    set problems {}
    if {$utilization < 52.0 || $utilization > 56.0} {
        lappend problems [format "utilization %.1f%% lies outside 52%% to 56%%" $utilization]
    }
    verdict "utilization" $problems
}

# Find the banks, by column from west to east
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {
    set ax [[$a getBBox] xMin]
    set bx [[$b getBBox] xMin]
    expr {$ax == $bx ? [[$a getBBox] yMin] - [[$b getBBox] yMin] : $ax - $bx}
}}} $banks]

# Check the row keep-out around each bank
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set problems {}
if {[llength $banks] != 8} {
    lappend problems "found [llength $banks] banks, expected 8"
}
foreach bank $banks {
    set box [$bank getBBox]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$span xMax] &&
            [$span yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$span yMax]} {
            lappend problems "[$row getName] reaches into the keep-out of [$bank getName]"
        }
    }
}
puts "floorplan: row keep-out [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um around [llength $banks] banks"
verdict "bank keep-outs" $problems

# Check the bank orientations and that their pins face a logic channel
# From west to east the columns are MY, R0, MY, R0, so that each buffer's two columns face one channel of 16 um.
set channel [ord::microns_to_dbu 16.0]
set problems {}
foreach bank $banks {
    set box [$bank getBBox]
    set column [expr {[lsearch -exact $banks $bank] / 2}]
    set expected [lindex {MY R0 MY R0} $column]
    if {[$bank getOrient] ne $expected} {
        lappend problems "[$bank getName] in column $column is [$bank getOrient], expected $expected"
    }
    set sum 0
    set count 0
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
            incr count
        }
    }
    set east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2}]
    foreach other $banks {
        set far [$other getBBox]
        if {$other eq $bank || [$far yMin] >= [$box yMax] || [$box yMin] >= [$far yMax]} {
            continue
        }
        if {$east} {
            set gap [expr {[$far xMin] - [$box xMax]}]
        } else {
            set gap [expr {[$box xMin] - [$far xMax]}]
        }
        if {$gap >= 0 && $gap < $channel} {
            lappend problems "pins of [$bank getName] face [$other getName] across [microns $gap] um"
        }
    }
}
verdict "bank orientation" $problems

# Check the bank block's places, where the layout gives its columns and rows
# Each bank's lower left corner stands on one of the four columns and two rows, and each place holds one bank.
if {[llength $bank_columns]} {
    set problems {}
    set taken [dict create]
    foreach bank $banks {
        set box [$bank getBBox]
        set column [lsearch -exact [lmap x $bank_columns {ord::microns_to_dbu $x}] [$box xMin]]
        set row [lsearch -exact [lmap y $bank_rows {ord::microns_to_dbu $y}] [$box yMin]]
        if {$column < 0 || $row < 0} {
            lappend problems "[$bank getName] stands at ([microns [$box xMin]], [microns [$box yMin]]), off the block's columns and rows"
        } elseif {[dict exists $taken "$column $row"]} {
            lappend problems "[$bank getName] shares column $column and row $row with [dict get $taken "$column $row"]"
        } else {
            dict set taken "$column $row" [$bank getName]
        }
    }
    puts "floorplan: bank block columns at x = [join $bank_columns {, }] um, rows at y = [join $bank_rows {, }] um"
    verdict "bank block" $problems
}

# Check the pin sides: read on the south edge, the rest on the fill edge (the spine-facing west edge by default)
# The clock may sit at most one track (0.048 um) from the middle of the fill edge.
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend problems "$name has no pin"
        continue
    }
    set box [$bterm getBBox]
    set edge inside
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    }
    set expected [expr {[string match read_* $name] ? "south" : $fill_edge}]
    if {$edge ne $expected} {
        lappend problems "$name lies $edge, expected $expected"
    }
}
set clock [$block findBTerm core_clk]
if {$clock eq "NULL"} {
    lappend problems "no core_clk port"
} else {
    set box [$clock getBBox]
    if {$fill_edge eq "west"} {
        set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
    } else {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    }
    if {$offset > [ord::microns_to_dbu 0.048]} {
        lappend problems "core_clk lies [microns $offset] um from the middle of the $fill_edge edge"
    }
}
verdict "pin sides" $problems

# Check every pin's edge, layer and place in the order of the pin order file
# CHECK_PIN_ORDER names another file, so that a wrong order can be shown to fail.
set pin_order [file join [file dirname $config] pin_order.txt]
if {[info exists ::env(CHECK_PIN_ORDER)]} {
    set pin_order $::env(CHECK_PIN_ORDER)
}
puts "floorplan: pin order from $pin_order"
if {[catch {pin_order_problems $block $pin_order} problems]} {
    set problems [list $problems]
}
verdict "pin order" $problems

# Check that every flop is a scan flop on scan_en
# Repair drives scan_en through buffers and inverter pairs, so the trace passes both and counts inversions.
proc driver_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            if {$inversions % 2} {
                return "inverted [[lindex [$net getBTerms] 0] getName]"
            }
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $cell]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                if {[string match INV* $cell]} {
                    incr inversions
                }
            }
        }
        set net $next
    }
    return ""
}

# Spare flops stay off the chains, with every input on their island's tie cell
set problems {}
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend problems "[$inst getName] is a $master, not a scan flop"
    } elseif {[string match SDF* $master] && [regexp {^spare_[0-9]+_} [$inst getName]]} {
        incr spare_flops
        foreach pin {CLK D SE SI} {
            set net [[$inst findITerm $pin] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                lappend problems "spare flop [$inst getName]/$pin is not tied low"
            }
        }
    } elseif {[string match SDF* $master]} {
        lappend flops $inst
        if {[driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "[$inst getName]/SE is not driven from scan_en"
        }
    }
}
if {[llength $flops] == 0} {
    lappend problems "no scan flop found"
}
puts "floorplan: [llength $flops] scan flops, $spare_flops spare flops off the chains"
verdict "scan flops" $problems

# Trace each chain from scan_in to scan_out through buffers and inverters
# Functional logic on the same nets is passed over, since only scan inputs and scan outputs count as sinks.
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set problems {}
set visited [dict create]
set lengths {}
set chain_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$input getNet]
    set length 0
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend problems "chain $chain after $length flops reaches [llength $sinks] scan inputs or ports, not one"
            break
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends at $target"
            }
            if {$length > 0} {
                dict lappend chain_ends $chain $last_flop
            }
            break
        }
        if {[dict exists $visited $target]} {
            lappend problems "chain $chain reaches [$target getName] a second time"
            break
        }
        dict set visited $target $chain
        if {$length == 0} {
            dict lappend chain_ends $chain $target
        }
        set last_flop $target
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at [$target getName]"
            break
        }
    }
    lappend lengths $length
}
if {[dict size $visited] != [llength $flops]} {
    lappend problems "chains hold [dict size $visited] of [llength $flops] scan flops"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths $lengths differ by more than one flop"
}
puts "floorplan: chain lengths $lengths"
verdict "scan chains" $problems

# Check that each chain begins and ends by the edge of the scan pins, where the layout asks for it
# The tree stage orders each chain by clock arrival, which moves its ends, so a finished database is reported and
# not judged.
if {$chain_end_edge ne ""} {
    set problems {}
    set farthest 0.0
    dict for {chain ends} $chain_ends {
        if {[llength $ends] != 2} {
            lappend problems "chain $chain has no first and last flop"
            continue
        }
        foreach end $ends which {first last} {
            set box [$end getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            switch $chain_end_edge {
                north {set distance [expr {[$die yMax] - $y}]}
                south {set distance [expr {$y - [$die yMin]}]}
                east {set distance [expr {[$die xMax] - $x}]}
                west {set distance [expr {$x - [$die xMin]}]}
            }
            set distance [ord::dbu_to_microns [expr {round($distance)}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $chain_end_reach} {
                lappend problems [format "chain %d: %s flop %s lies %.3f um from the %s edge, over %s um" \
                    $chain $which [$end getName] $distance $chain_end_edge $chain_end_reach]
            }
        }
    }
    if {[dict size $chain_ends] != 8} {
        lappend problems "found the ends of [dict size $chain_ends] chains, expected 8"
    }
    puts [format "floorplan: chain ends at most %.3f um from the %s edge" $farthest $chain_end_edge]
    if {$stage eq "final"} {
        puts "floorplan: chain ends not judged on a finished database"
    } else {
        verdict "chain ends" $problems
    }
}

# Check the routing layers: M2 to M6, supply pins on M6, nothing above M6
set problems {}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
    lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], expected M6"
}
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
    lappend problems "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], expected M2"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
    lappend problems "the database routes up to level [$block getMaxRoutingLayer], expected $top_level"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [$layer getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
                lappend problems "supply pin [$bterm getName] on [$layer getName], expected M6"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has a shape on [$layer getName]"
            }
        }
    }
}
verdict "routing layers" $problems

# Report the verdict
if {[llength $failed]} {
    puts "floorplan: FAIL ([join $failed {, }])"
    exit 1
}
puts "floorplan: PASS"
