# Routed top: final edits

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the grid analysis stops on the straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rebuild the supply grid with the routed layout's via stacks
# Only the stacks change: the straps, rails and pins come out as the floorplan built them.
set ::final_stacks 1
source [file join [file dirname [info script]] grid.tcl]
pdngen -ripup
pdngen
unset ::final_stacks

proc clear_of {shape shapes clearance} {
    lassign $shape x1 y1 x2 y2
    foreach other $shapes {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 + $clearance && $ox2 > $x1 - $clearance && $oy1 < $y2 + $clearance && $oy2 > $y1 - $clearance} {
            return 0
        }
    }
    return 1
}

proc crosses {horizontal vertical width} {
    lassign $horizontal hx1 hy1 hx2 hy2
    lassign $vertical vx1 vy1 vx2 vy2
    expr {$vx2 - $vx1 == $width && $hy2 - $hy1 == $width && $hx1 <= $vx1 && $hx2 >= $vx2 && $vy1 <= $hy1 && $vy2 >= $hy2}
}

proc inside_any {x y areas} {
    foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Collect the grid's M8 and M9 metal, its straps and its vias by rail
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set half_pitch [expr {round(5.4 * $units)}]
set wide_spacing [expr {round(1.0 * $units)}]
set margin [expr {round(0.1 * $units)}]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach rail {VDD VSS} {
    foreach key {M8 M9 M8_pads straps_M8 straps_M9 stacks} {
        dict set grid $rail $key {}
    }
    foreach wire [[$block findNet $rail] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                lassign [$box getViaXY] x y
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M8" && [$box getDX] == [$box getDY]} {
                    dict set crossing_via $rail $via
                }
                if {$bottom in {M6 M7 M8} && [inside_any $x $y $partitions]} {
                    dict set grid $rail stacks "$x $y" [concat [expr {[dict exists $grid $rail stacks "$x $y"] ? [dict get $grid $rail stacks "$x $y"] : {}}] $via]
                }
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M8"} {
                        dict with grid $rail {
                            lappend M8_pads [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                                  [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                        }
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} {
                continue
            }
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict with grid $rail {
                lappend $layer $shape
            }
            if {($layer eq "M9" && [$box getDY] > [$box getDX]) || ($layer eq "M8" && [$box getDX] > [$box getDY])} {
                dict with grid $rail {
                    lappend straps_$layer $shape
                }
            }
        }
    }
    if {![dict exists $crossing_via $rail]} {
        error "final: no M8-M9 crossing via on $rail"
    }
}

# Add an M9 strap of each rail halfway between the grid's own, joined to the M8 straps that it crosses
# The top's drop lies mostly in the M8 and M9 mesh between the bump pads, at 0.35 ohm a square. pdngen would
# also stack every new M9 strap down to the partitions' M6 pins through M7, which the routed wires over the
# partitions use, so the straps are drawn here. A new strap keeps 1 um from the other rail's straps. M8 gets
# no new straps: over the spine they loaded the routed M7 clock wires below them, the mean clock arrival at SS
# rose from 483.6 to 486.6 ps, and the west write-back station's registers fell outside the port-skew limit.
foreach rail {VDD VSS} {
    set other_rail [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    set via [dict get $crossing_via $rail]
    set width [[$via getBBox] getDX]
    set added {}
    foreach strap [dict get $grid $rail straps_M9] {
        lassign $strap x1 y1 x2 y2
        set shape [list [expr {$x1 + $half_pitch}] $y1 [expr {$x2 + $half_pitch}] $y2]
        if {[lindex $shape 2] > [$core xMax] || ![clear_of $shape [dict get $grid $other_rail M9] $wide_spacing]} {
            continue
        }
        set crossings {}
        foreach horizontal [dict get $grid $rail straps_M8] {
            if {[crosses $horizontal $shape $width]} {
                lassign $horizontal hx1 hy1 hx2 hy2
                set centre [list [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}] [expr {($hy1 + $hy2) / 2}]]
                lassign $centre cx cy
                set cut [list [expr {$cx - $width / 2}] [expr {$cy - $width / 2}] [expr {$cx + $width / 2}] [expr {$cy + $width / 2}]]
                # Join two overlapping M8 pieces once
                if {[clear_of $cut [lmap placed $crossings {lindex $placed 1}] 0]} {
                    lappend crossings [list $centre $cut]
                }
            }
        }
        if {[llength $crossings] == 0} {
            continue
        }
        lappend added [list $shape $crossings]
        dict with grid $rail {
            lappend M9 $shape
        }
    }
    set wire [odb::dbSWire_create [$block findNet $rail] ROUTED]
    set vias 0
    foreach strap $added {
        lassign $strap shape crossings
        odb::dbSBox_create $wire [$tech findLayer M9] {*}$shape STRIPE
        foreach crossing $crossings {
            odb::dbSBox_create $wire $via {*}[lindex $crossing 0] STRIPE
            incr vias
        }
    }
    dict set new_straps $rail M9 [lmap strap $added {lindex $strap 0}]
    puts "final: $rail gets [llength $added] M9 straps, joined to M8 by $vias vias"
}

# Collect the routed M7 metal over the partitions
set routed_m7 {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ne "M7"} {
            continue
        }
        set metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![clear_of $metal $partitions 0]} {
            lappend routed_m7 $metal
        }
    }
}
puts "final: [llength $routed_m7] routed M7 shapes over the partitions"

# Stack the new M9 straps down to the partitions' M6 supply pins where the routed M7 wires leave room
# Each partition draws its whole current through these stacks. A new stack copies the vias of the grid's stack
# on the same pin one strap over, lies within the pins' span (1.08 um in from the partition's sides), and keeps
# 0.1 um from routed M7 metal and from the other rail's M8.
set pin_inset [expr {round(1.08 * $units)}]
set pin_spans {}
foreach area $partitions {
    lassign $area x1 y1 x2 y2
    lappend pin_spans [list [expr {$x1 + $pin_inset}] $y1 [expr {$x2 - $pin_inset}] $y2]
}
foreach rail {VDD VSS} {
    set other_rail [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    set wire [odb::dbSWire_create [$block findNet $rail] ROUTED]
    set added 0
    set blocked 0
    foreach strap [dict get $new_straps $rail M9] {
        lassign $strap x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set column [list $x1 $y1 $x2 $y2]
        set near_m7 {}
        foreach metal $routed_m7 {
            if {![clear_of $metal [list $column] $wide_spacing]} {
                lappend near_m7 $metal
            }
        }
        set near_m8 {}
        foreach metal [concat [dict get $grid $other_rail M8] [dict get $grid $other_rail M8_pads]] {
            if {![clear_of $metal [list $column] $wide_spacing]} {
                lappend near_m8 $metal
            }
        }
        dict for {place vias} [dict get $grid $rail stacks] {
            lassign $place old_x y
            if {$old_x != $x - $half_pitch || [llength $vias] != 3} {
                continue
            }
            set fits [inside_any [expr {$x - $half_pitch / 2}] $y $pin_spans]
            set fits [expr {$fits && [inside_any [expr {$x + $half_pitch / 2}] $y $pin_spans]}]
            foreach via $vias {
                foreach via_box [$via getBoxes] {
                    set metal [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer eq "M7" && ![clear_of $metal $near_m7 $margin]} {
                        set fits 0
                    }
                    if {$layer eq "M8" && ![clear_of $metal $near_m8 $margin]} {
                        set fits 0
                    }
                }
            }
            if {!$fits} {
                incr blocked
                continue
            }
            foreach via $vias {
                odb::dbSBox_create $wire $via $x $y STRIPE
            }
            incr added
        }
    }
    puts "final: $rail gets $added stacks to the partitions' pins, $blocked left out for routed M7 or M8 metal"
}

# Walk the clock tree from a partition's clock pin up to the root
proc clock_ancestors {iterm} {
    set cells {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    return $cells
}

# Find the tree cells that clock only the lower partitions
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set lower {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlu_quadrant"} {
        continue
    }
    set cells [clock_ancestors [$inst findITerm core_clk]]
    if {[[$inst getBBox] yMax] < $middle} {
        lappend lower $cells
    } else {
        lappend upper {*}$cells
    }
}
if {[llength $lower] != 2} {
    error "final: found [llength $lower] lower partitions, expected 2"
}
set branch {}
foreach cell [lindex $lower 0] {
    if {$cell in [lindex $lower 1] && $cell ni $upper} {
        lappend branch $cell
    }
}

# Swap the topmost RVT cell of that branch to LVT, in place
# The tree builder fed the lower pair through a BUFx4 where the upper pair has a BUFx24, so the lower partitions'
# registers were clocked 12 ps after the upper ones at SS, and skew across both levels reached 104 ps. The LVT twin
# has the same footprint and pins, so no wire changes; it brings the lower pair 7 ps ahead of the upper one.
set swapped ""
foreach cell [lreverse $branch] {
    set name [[$cell getMaster] getName]
    if {[string match *_ASAP7_75t_R $name]} {
        set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]]
        if {$twin eq "NULL" || ![$cell swapMaster $twin]} {
            error "final: no LVT twin of $name for [$cell getName]"
        }
        set swapped [$cell getName]
        puts "final: [$cell getName] from $name to [$twin getName]"
        break
    }
}
if {$swapped eq ""} {
    error "final: no RVT cell on the lower partitions' clock branch"
}
