# Pin order files

# Read a pin order file into one dict a line, with the bits of a bus in the order of its range
proc read_pin_order {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    set seen [dict create]
    set number 0
    foreach text_line [split $text "\n"] {
        incr number
        set where "[file tail $path] line $number"
        set fields [regexp -all -inline {\S+} $text_line]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
            continue
        }
        if {[llength $fields] != 6} {
            error "pin order: $where has [llength $fields] columns, expected 6"
        }
        lassign $fields pin edge layer spacing position group
        if {$edge ni {north south east west}} {
            error "pin order: $where has no edge called $edge"
        }
        if {$spacing ne "-" && !([string is integer -strict $spacing] && $spacing > 0)} {
            error "pin order: $where has spacing $spacing, expected a number of tracks or -"
        }
        if {![regexp {^-$|^[A-Za-z_]\w*([+-][0-9]+)?$} $position]} {
            error "pin order: $where has position $position, expected a name with an optional offset or -"
        }
        if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $pin -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            set names {}
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } elseif {[regexp {^\w+(\[[0-9]+\])?$} $pin]} {
            set names [list $pin]
        } else {
            error "pin order: $where has pin $pin, expected a name or name\[first:last\]"
        }
        foreach name $names {
            if {[dict exists $seen $name]} {
                error "pin order: $where lists $name, which [dict get $seen $name] lists already"
            }
            dict set seen $name $where
        }
        lappend lines [dict create names $names edge $edge layer $layer spacing $spacing position $position \
            group $group where $where]
    }
    if {[llength $lines] == 0} {
        error "pin order: $path lists no pin"
    }
    return $lines
}

# Return each edge's pins as they stand, a list of name and layer, with the lines of each group interleaved
proc pin_order_edges {lines} {
    set edges [dict create]
    set finished {}
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        set group [dict get $line group]
        set members [list $line]
        incr index
        if {$group ne "-"} {
            if {$group in $finished} {
                error "pin order: [dict get $line where] is in group $group, whose other lines stand apart"
            }
            lappend finished $group
            while {$index < [llength $lines] && [dict get [lindex $lines $index] group] eq $group} {
                lappend members [lindex $lines $index]
                incr index
            }
        }
        set width [llength [dict get $line names]]
        foreach member $members {
            if {[llength [dict get $member names]] != $width || [dict get $member edge] ne [dict get $line edge]} {
                error "pin order: [dict get $member where] differs in width or edge from the rest of group $group"
            }
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            foreach member $members {
                dict lappend edges [dict get $member edge] [list [lindex [dict get $member names] $bit] [dict get $member layer]]
            }
        }
    }
    return $edges
}

# Give every pin its track, in file order, as a list of name, edge, layer and track
# Tracks count from the south on west and east edges and from the west on north and south edges. A position
# that the anchors of its edge do not name is given back as "under", its name and its offset in place of the
# track, for the caller to resolve.
proc pin_order_tracks {lines anchors} {
    set firsts [lrepeat [llength $lines] ""]

    # Fix the anchored lines
    set index 0
    foreach line $lines {
        set position [dict get $line position]
        if {$position ne "-"} {
            regexp {^([A-Za-z_]\w*)([+-][0-9]+)?$} $position -> anchor offset
            set offset [expr {$offset eq "" ? 0 : $offset}]
            if {[dict exists $anchors [dict get $line edge] $anchor]} {
                lset firsts $index [expr {[dict get $anchors [dict get $line edge] $anchor] + $offset}]
            } else {
                lset firsts $index [list under $anchor $offset]
            }
        } elseif {[dict get $line group] ne "-"} {
            error "pin order: [dict get $line where] is in a group, so it needs a position"
        }
        incr index
    }

    # Step each edge from its anchors, forward to the lines after them and back to those before the first
    foreach edge {north south east west} {
        set direction [expr {$edge in {north south} ? 1 : -1}]
        set members [lsearch -all [lmap line $lines {dict get $line edge}] $edge]
        if {[llength $members] < 2} {
            continue
        }
        foreach before [lrange $members 0 end-1] index [lrange $members 1 end] {
            set first [lindex $firsts $before]
            if {[lindex $firsts $index] eq "" && [string is integer -strict $first]} {
                set line [lindex $lines $before]
                set last [expr {$first + $direction * [pin_order_spacing $line] * ([llength [dict get $line names]] - 1)}]
                lset firsts $index [expr {$last + $direction * [pin_order_spacing [lindex $lines $index]]}]
            }
        }
        foreach index [lreverse [lrange $members 0 end-1]] after [lreverse [lrange $members 1 end]] {
            set next [lindex $firsts $after]
            if {[lindex $firsts $index] eq "" && [string is integer -strict $next]} {
                set line [lindex $lines $index]
                set last [expr {$next - $direction * [pin_order_spacing [lindex $lines $after]]}]
                lset firsts $index [expr {$last - $direction * [pin_order_spacing $line] * ([llength [dict get $line names]] - 1)}]
            }
        }
    }

    # List every bit
    set tracks {}
    foreach line $lines first $firsts {
        if {$first eq ""} {
            error "pin order: [dict get $line where] has no anchor on its edge to count from"
        }
        set direction [expr {[dict get $line edge] in {north south} ? 1 : -1}]
        set bit 0
        foreach name [dict get $line names] {
            if {[lindex $first 0] eq "under"} {
                lappend tracks [list $name [dict get $line edge] [dict get $line layer] {*}$first]
            } else {
                lappend tracks [list $name [dict get $line edge] [dict get $line layer] \
                    [expr {$first + $direction * [pin_order_spacing $line] * $bit}]]
            }
            incr bit
        }
    }
    return $tracks
}

# Return a line's spacing, which every line needs whose track steps from another
proc pin_order_spacing {line} {
    set spacing [dict get $line spacing]
    if {$spacing eq "-"} {
        error "pin order: [dict get $line where] needs a spacing, since its track steps from another"
    }
    return $spacing
}

# Compare the placed signal pins of a block with a pin order file: edge, layer and order along each edge
proc pin_order_problems {block path} {
    set listed [dict create]
    set expected [pin_order_edges [read_pin_order $path]]
    dict for {edge pins} $expected {
        foreach pin $pins {
            dict set listed [lindex $pin 0] [list $edge [lindex $pin 1]]
        }
    }

    # Find each pin's edge, layer and place along the edge
    set die [$block getDieArea]
    set problems {}
    set found [dict create]
    set placed [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $listed $name]} {
            lappend problems "$name is missing from the pin order"
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend problems "$name has [llength $pins] pins, expected one"
            dict set found $name none
            continue
        }
        set box [$bterm getBBox]
        set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
        if {[$box yMax] == [$die yMax]} {
            set edge north
            set along [expr {[$box xMin] + [$box xMax]}]
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set along [expr {[$box xMin] + [$box xMax]}]
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set along [expr {-[$box yMin] - [$box yMax]}]
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along [expr {-[$box yMin] - [$box yMax]}]
        } else {
            set edge inside
            set along 0
        }
        dict set found $name $edge
        lassign [dict get $listed $name] listed_edge listed_layer
        if {[$layer getName] ne $listed_layer} {
            lappend problems "$name is on [$layer getName], the pin order puts it on $listed_layer"
        }
        if {$edge ne $listed_edge} {
            lappend problems "$name lies $edge, the pin order puts it $listed_edge"
        } else {
            dict lappend placed $edge [list $name $along]
        }
    }
    foreach name [dict keys $listed] {
        if {![dict exists $found $name]} {
            lappend problems "the pin order lists $name, which is no pin of [$block getName]"
        }
    }

    # Walk each edge and compare the order of the pins that stand on their own edge
    dict for {edge pins} $expected {
        set want {}
        foreach pin $pins {
            set name [lindex $pin 0]
            if {[dict exists $found $name] && [dict get $found $name] eq $edge} {
                lappend want $name
            }
        }
        set have {}
        if {[dict exists $placed $edge]} {
            set have [lmap pin [lsort -integer -index 1 [dict get $placed $edge]] {lindex $pin 0}]
        }
        set start [expr {$edge in {west east} ? "north" : "west"}]
        set index 0
        foreach name $have listed_name $want {
            incr index
            if {$name ne $listed_name} {
                lappend problems "$edge edge: pin $index from the $start is $name, the pin order has $listed_name"
            }
        }
    }
    return $problems
}
