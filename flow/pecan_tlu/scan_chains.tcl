# Top-level scan chain stitching by location

set block [ord::get_db_block]
set chain_count 8

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Split the top's scan flops by clock
set ring_names {}
foreach cell [all_registers -cells -clock ring_clk] {
    dict set ring_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $ring_names [$inst getName]]} {
        lappend ring_flops [concat $inst [centre $inst]]
    } else {
        lappend core_flops [concat $inst [centre $inst]]
    }
}
puts "scan: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Order flops as a snake of strips ten rows high, from the north: west to east, then back
# Every scan hop adds its wire to the load of a functional output, so neighbours in a chain must lie close.
proc snake {flops} {
    set strip [expr {10 * 270}]
    set top [lindex [lsort -integer -decreasing -index 2 $flops] 0 2]
    set keyed {}
    foreach entry $flops {
        set row [expr {($top - [lindex $entry 2]) / $strip}]
        set x [expr {$row % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
        lappend keyed [list $row $x $entry]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

proc hop_length {flops} {
    set total 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        incr total [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    }
    return [ord::dbu_to_microns $total]
}

# Order the ring chain from the west corner, ending away from a synchronizer's first stage
set ring_flops [snake $ring_flops]
while {[llength $ring_flops] > 1 && [string match *stage1* [[lindex $ring_flops end 0] getName]]} {
    set ring_flops [linsert [lrange $ring_flops 0 end-1] 0 [lindex $ring_flops end]]
}

# Cut the core flops into bands of equal count from the north, each walked as a snake
# Each chain then enters the north-west partition.
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    lappend chains [snake $band]
}
lappend chains $ring_flops

# Find where each chain leaves the top's share: the first partition's scan input, or the ring chain's port
set first [$block findInst u_quadrant0]
if {$first eq "NULL"} {
    error "scan: no u_quadrant0"
}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }

    # Detach the chain's far end from the scan input net, then thread the flops in between
    if {$chain < $chain_count} {
        set far [$first findITerm "scan_in\[$chain\]"]
        $far disconnect
    } else {
        set far [$block findBTerm "scan_out\[$chain\]"]
        set tied [$far getNet]
        $far disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set iterms [$tied getITerms]
            if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $iterms 0] getInst]
                odb::dbNet_destroy $tied
            } else {
                # Rename the tie net that synthesis shared with the port, so that no inner net bears the port's name
                # The register that still hung on it was the one register that sign-off's equivalence check found
                # to differ from the synthesized netlist.
                $tied rename ring_chain_tie_low
            }
        }
    }
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Drive the ring chain's scan output through a buffer of its own
    # The port was tied low until now, so it got no port buffer, and the last flop's output also feeds its logic.
    if {$chain == $chain_count} {
        set last [lindex $chains $chain end 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_ring_buffer]
        set driven [odb::dbNet_create $block scan_out_ring]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $driven
        $buffer setLocation {*}[centre $last]
        $buffer setPlacementStatus PLACED
        set previous $driven
    }
    $far connect $previous
    puts [format "scan: chain %d of %d top flops, %.0f um between them" $chain [llength [lindex $chains $chain]] [hop_length [lindex $chains $chain]]]
}
