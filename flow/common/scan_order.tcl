# Scan chain order by clock arrival

set block [ord::get_db_block]

# Level settings
# The port buffer at a chain's end stays where it is and takes the new last flop. As in the top's stitching, no
# chain segment may end on a synchronizer's first stage, whether it leaves by a port or into a partition.
switch -- $::env(DESIGN_NAME) {
    tlu_quadrant {
        set scan_port_buffer {scan_out_buffer_*}
        set scan_barred_last {}
    }
    pecan_tlu {
        set scan_port_buffer {scan_out_ring_buffer}
        set scan_barred_last {*stage1*}
    }
    default {
        error "scan order: no settings for $::env(DESIGN_NAME)"
    }
}

# Read arrivals at the fast corner
set scan_scene fast
if {[llength [get_scenes $scan_scene]] != 1} {
    error "scan order: no scene $scan_scene"
}

# Place a pin: an instance pin at its shapes, a port at its pin's box
proc scan_point {pin} {
    if {[catch {$pin getAvgXY} found]} {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange $found 1 2
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Connect or disconnect a pin, also on a cell kept from repair
proc scan_rewire {pin args} {
    if {[catch {$pin getInst} inst] || ![$inst isDoNotTouch]} {
        return [$pin {*}$args]
    }
    $inst setDoNotTouch 0
    $pin {*}$args
    $inst setDoNotTouch 1
}

# Find the scan sinks of a net through buffers and inverters
# A sink is a scan flop's SI, a latch's D, a partition's scan input, a scan output port or a port buffer.
proc scan_sinks {net port_buffer} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set cell [$master getName]
            if {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
                lappend found [list latch $iterm]
            } elseif {[string match $port_buffer [$inst getName]]} {
                lappend found [list port $iterm]
            } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Read a flop's clock, leaf and arrival at the fast corner
# The arrival is the late one of the clock's active edge, which is what a hold check at the flop captures with.
proc scan_flop {inst scene} {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
        error "scan order: [$inst getName] has no clock"
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/CLK]}
    if {![regexp {\((\S+) [v^]\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "scan order: no clock arrival at [$inst getName]/CLK"
    }
    dict create inst $inst clock $clock leaf [[$clock_pin getNet] getName] arrival $late \
        in [scan_point [$inst findITerm SI]] out [scan_point [$inst findITerm QN]]
}

# Trace every chain from its scan input into segments between fixed ends
# Each segment keeps the net that feeds its first flop and the pin that takes its last flop's output.
set scan_chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        dict set scan_chains $index $bterm
    }
}
if {![dict size $scan_chains]} {
    error "scan order: no scan_in ports"
}
set scan_segments {}
set flop_count 0
foreach chain [lsort -integer [dict keys $scan_chains]] {
    set net [[dict get $scan_chains $chain] getNet]
    set entry [scan_point [dict get $scan_chains $chain]]
    set flops {}
    set input NULL
    while 1 {
        if {$net eq "NULL"} {
            error "scan order: chain $chain stops after [llength $flops] flops"
        }
        set sinks [scan_sinks $net $scan_port_buffer]
        if {[llength $sinks] != 1} {
            error "scan order: chain $chain reaches [llength $sinks] scan sinks after [llength $flops] flops"
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "flop"} {
            if {![llength $flops]} {
                set input [$target getNet]
            }
            lappend flops [scan_flop [$target getInst] $scan_scene]
            set net [[[$target getInst] findITerm QN] getNet]
            continue
        }
        if {[llength $flops]} {
            lappend scan_segments [dict create chain $chain input $input entry $entry flops $flops end $target \
                to_port [expr {$kind eq "port"}]]
            incr flop_count [llength $flops]
        }
        if {$kind ne "latch"} {
            break
        }
        set flops {}
        set latch [$target getInst]
        set net [[$latch findITerm Q] getNet]
        set entry [scan_point [$latch findITerm Q]]
    }
}
puts "scan order: [llength $scan_segments] segments of $flop_count flops in [dict size $scan_chains] chains"

# Sum a segment's hops from output to scan input: length, hops to a later leaf, and the worst and total rise in
# arrival
proc scan_hops {flops entry end leaf_arrival} {
    set length [scan_distance $entry [dict get [lindex $flops 0] in]]
    set later 0
    set worst 0.0
    set total 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set length [expr {$length + [scan_distance [dict get $from out] [dict get $to in]]}]
        set rise [expr {[dict get $to arrival] - [dict get $from arrival]}]
        if {$rise > 0} {
            set worst [expr {max($worst, $rise)}]
            set total [expr {$total + $rise}]
        }
        set from_leaf [dict get $from leaf]
        set to_leaf [dict get $to leaf]
        if {$from_leaf ne $to_leaf && [dict get $leaf_arrival $to_leaf] > [dict get $leaf_arrival $from_leaf]} {
            incr later
        }
    }
    set length [expr {$length + [scan_distance [dict get [lindex $flops end] out] $end]}]
    list [ord::dbu_to_microns $length] $later $worst $total
}

# Walk a leaf's flops from the one nearest the entry, then shorten the walk by reversing stretches of it
# A hop runs from one flop's QN to the next one's SI, which lie at opposite ends of the cell, so a reversed stretch
# is priced in its new direction. Where the next leaf's first flop is known, the walk is priced up to it.
proc scan_walk {flops entry {exit {}}} {
    set walk {}
    set here $entry
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [scan_distance $here [dict get $flop in]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set here [dict get [lindex $flops $best] out]
        lappend walk [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }
    set count [llength $walk]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 0} {$first < $count - 1} {incr first} {
            set ins [lmap flop $walk {dict get $flop in}]
            set outs [lmap flop $walk {dict get $flop out}]
            set before [expr {$first ? [lindex $outs [expr {$first - 1}]] : $entry}]
            set forward 0
            set backward 0
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set forward [expr {$forward + [scan_distance [lindex $outs $last-1] [lindex $ins $last]]}]
                set backward [expr {$backward + [scan_distance [lindex $outs $last] [lindex $ins $last-1]]}]
                set gain [expr {[scan_distance $before [lindex $ins $first]] + $forward \
                    - [scan_distance $before [lindex $ins $last]] - $backward}]
                set after [expr {$last < $count - 1 ? [lindex $ins $last+1] : $exit}]
                if {$after ne ""} {
                    set gain [expr {$gain + [scan_distance [lindex $outs $last] $after] - [scan_distance [lindex $outs $first] $after]}]
                }
                if {$gain > 0} {
                    set walk [lreplace $walk $first $last {*}[lreverse [lrange $walk $first $last]]]
                    set improved 1
                    break
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $walk
}

# Order each segment leaf by leaf from the latest arrival to the earliest
# Of the leaves left, those within the window of the latest count as level, and the nearest of them comes next.
set scan_arrival_window 3.0
puts "scan order: leaves within $scan_arrival_window ps of the latest left taken nearest first"
puts "scan order: chain  flops leaves   hops um before after   to a later leaf before after   rise ps worst before after   total before after"
foreach name {length_before length_after later_before later_after worst_before worst_after total_before total_after} {
    set all_$name 0
}
set scan_orders {}
foreach segment $scan_segments {
    set flops [dict get $segment flops]
    set entry [dict get $segment entry]
    set end [scan_point [dict get $segment end]]
    set clocks [lsort -unique [lmap flop $flops {dict get $flop clock}]]
    if {[llength $clocks] != 1} {
        error "scan order: chain [dict get $segment chain] holds flops of [join $clocks { and }]"
    }

    # Group the flops by leaf, each leaf at the mean arrival of its flops
    set leaf_flops {}
    foreach flop $flops {
        dict lappend leaf_flops [dict get $flop leaf] $flop
    }
    set leaf_arrival {}
    dict for {leaf members} $leaf_flops {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [dict get $flop arrival]}]
        }
        dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
    }

    # Walk the leaves
    set walks {}
    set here $entry
    set remaining $leaf_flops
    while {[dict size $remaining]} {
        set latest -Inf
        dict for {leaf members} $remaining {
            set latest [expr {max($latest, [dict get $leaf_arrival $leaf])}]
        }
        set best ""
        set best_distance Inf
        dict for {leaf members} $remaining {
            if {[dict get $leaf_arrival $leaf] < $latest - $scan_arrival_window} {
                continue
            }
            foreach flop $members {
                set distance [scan_distance $here [dict get $flop in]]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set walk [scan_walk [dict get $remaining $best] $here]
        lappend walks $walk
        set here [dict get [lindex $walk end] out]
        dict unset remaining $best
    }

    # Walk each leaf again towards the first flop of the next
    set here $entry
    set order {}
    for {set index 0} {$index < [llength $walks]} {incr index} {
        set exit [expr {$index < [llength $walks] - 1 ? [dict get [lindex $walks $index+1 0] in] : $end}]
        set walk [scan_walk [lindex $walks $index] $here $exit]
        lappend order {*}$walk
        set here [dict get [lindex $walk end] out]
    }

    # Keep a barred flop off the segment's end: the last flop that may end it moves there
    # A synchronizer's first stage must feed a flop and nothing else, and a segment ends on a port, a partition's
    # scan input or a latch.
    if {$scan_barred_last ne ""
        && [string match $scan_barred_last [[dict get [lindex $order end] inst] getName]]} {
        set index [llength $order]
        while {[incr index -1] >= 0 && [string match $scan_barred_last [[dict get [lindex $order $index] inst] getName]]} {}
        if {$index < 0} {
            error "scan order: every flop of chain [dict get $segment chain] matches $scan_barred_last"
        }
        set moved [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $moved]]
        puts "scan order: chain [dict get $segment chain] ends on [[dict get $moved inst] getName], not on a $scan_barred_last flop"
    }

    lassign [scan_hops $flops $entry $end $leaf_arrival] length_before later_before worst_before total_before
    lassign [scan_hops $order $entry $end $leaf_arrival] length_after later_after worst_after total_after
    puts [format "scan order: %5d %6d %6d %14.0f %6.0f %22d %6d %19.1f %6.1f %12.1f %6.1f" [dict get $segment chain] \
        [llength $flops] [dict size $leaf_flops] $length_before $length_after $later_before $later_after \
        $worst_before $worst_after $total_before $total_after]
    foreach name {length_before length_after later_before later_after total_before total_after} {
        set all_$name [expr {[set all_$name] + [set $name]}]
    }
    set all_worst_before [expr {max($all_worst_before, $worst_before)}]
    set all_worst_after [expr {max($all_worst_after, $worst_after)}]
    lappend scan_orders [dict replace $segment flops $order]
}
puts [format "scan order: %5s %6d %6s %14.0f %6.0f %22d %6d %19.1f %6.1f %12.1f %6.1f" all $flop_count {} \
    $all_length_before $all_length_after $all_later_before $all_later_after $all_worst_before $all_worst_after \
    $all_total_before $all_total_after]

# Take the old hops apart
# Buffers and inverters left driving nothing stood on a scan hop alone and go with it. The net that feeds a
# segment stays, since the new first flop takes it.
set loose {}
set kept {}
foreach segment $scan_orders {
    dict set kept [dict get $segment input] 1
    foreach flop [dict get $segment flops] {
        set pin [[dict get $flop inst] findITerm SI]
        lappend loose [$pin getNet]
        $pin disconnect
    }
    set end [dict get $segment end]
    lappend loose [$end getNet]
    scan_rewire $end disconnect
}
set removed 0
while {[llength $loose]} {
    set loose [lassign $loose net]
    if {$net eq "NULL" || [dict exists $kept $net] || [llength [$net getBTerms]]} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend loose [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "scan order: $removed buffers and inverters left on old hops removed"

# Stitch the new order
foreach segment $scan_orders {
    set previous [dict get $segment input]
    foreach flop [dict get $segment flops] {
        set inst [dict get $flop inst]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    scan_rewire [dict get $segment end] connect $previous
}

# Report hold before repair on the new hops
estimate_parasitics -placement
report_worst_slack -min -digits 1
