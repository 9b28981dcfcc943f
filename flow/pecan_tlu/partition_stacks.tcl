# Partition supply stacks

# Count the grid's stacks from M6 to M9 on every supply pin of every partition
# Each pin site must carry one stack up to M9 in every copy, or that part of the partition is fed from its
# neighbours along 0.288 um of M6.
set block [ord::get_db_block]
set missing 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "tlu_quadrant"} {
        continue
    }
    foreach rail {VDD VSS} {
        set cuts [dict create M6 {} M7 {} M8 {}]
        foreach wire [[$block findNet $rail] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                set bottom [[[$box getBlockVia] getBottomLayer] getName]
                if {$bottom in {M6 M7 M8}} {
                    dict lappend cuts $bottom [$box getViaXY]
                }
            }
        }
        set pins 0
        set fed 0
        foreach mpin [[[$inst getMaster] findMTerm $rail] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M6"} {
                    continue
                }
                set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                [$inst getTransform] apply $box
                incr pins
                set levels 0
                foreach bottom {M6 M7 M8} {
                    foreach cut [dict get $cuts $bottom] {
                        lassign $cut x y
                        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                            incr levels
                            break
                        }
                    }
                }
                if {$levels == 3} {
                    incr fed
                }
            }
        }
        puts "partition stacks: [$inst getName] [$inst getOrient] $rail has stacks on $fed of $pins pins"
        incr missing [expr {$pins - $fed}]
    }
}
if {$missing > 0} {
    error "partition stacks: $missing partition supply pins have no stack"
}
