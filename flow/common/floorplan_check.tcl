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

# Check the pin sides: fill on the spine-facing west edge, read on the south edge, the rest west
# The clock may sit at most one M4 track (0.048 um) from the middle of the west edge.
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
    set expected [expr {[string match read_* $name] ? "south" : "west"}]
    if {$edge ne $expected} {
        lappend problems "$name lies $edge, expected $expected"
    }
}
set clock [$block findBTerm core_clk]
if {$clock eq "NULL"} {
    lappend problems "no core_clk port"
} else {
    set box [$clock getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
    if {$offset > [ord::microns_to_dbu 0.048]} {
        lappend problems "core_clk lies [microns $offset] um from the middle of the west edge"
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
            break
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
}
if {[dict size $visited] != [llength $flops]} {
    lappend problems "chains hold [dict size $visited] of [llength $flops] scan flops"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths $lengths differ by more than one flop"
}
puts "floorplan: chain lengths $lengths"
verdict "scan chains" $problems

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
