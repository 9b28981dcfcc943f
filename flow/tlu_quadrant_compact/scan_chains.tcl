# Compact scan chain stitching by location

set block [ord::get_db_block]
set chain_count 8

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan: only $total scan flops"
}

# Cut the partition into vertical bands of equal flop count, one chain each
# A chain runs south along the western half of its band and back north along the eastern half, so that both of
# its ends lie by the north edge where the scan pins are.
set flops [lsort -integer -increasing -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$middle - 1}]]]
    set back [lsort -integer -increasing -index 2 [lrange $band $middle end]]
    lappend chains [concat $outward $back]
}

# Stitch each chain from scan_in to scan_out
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: ports of chain $chain missing"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set next [[$inst findITerm QN] getNet]
        if {$next eq "NULL"} {
            set next [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $next
        }
        set previous $next
    }

    # Move the output port from its tie onto the last flop's net
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set iterms [$tied getITerms]
        if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
            odb::dbNet_destroy $tied
        }
    }

    # Drive the output port through a buffer of its own under the pin, kept through repair
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $output connect $port_net
    set pin_box [[lindex [$output getBPins] 0] getBBox]
    set buffer_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 1.0] - [$port_buffer_master getHeight]}]
    $buffer setLocation [$pin_box xMin] $buffer_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "scan: chain $chain of [llength [lindex $chains $chain]] flops"
}
global_connect
puts "scan: $total flops in $chain_count chains"

# Set down the spare cell islands, off the chains
source [file join [file dirname [info script]] .. common spares.tcl]
