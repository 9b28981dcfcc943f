# Banks on the register tree, then timing repair

set block [ord::get_db_block]

# Collect the ungated leaf nets of the tree with their drivers
# Walk down from core_clk through buffers and inverters, stopping at clock gates, and keep the nets of
# true polarity that clock registers.
set leaves {}
set pending [list [list [$block findNet core_clk] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set clocks_registers 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        } elseif {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers && !$inverted} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
            lappend leaves [list $net $x $y]
        }
    }
}
if {![llength $leaves]} {
    error "cts: no leaf nets found under core_clk"
}
puts "cts: [llength $leaves] ungated leaf nets"

# Give each bank a clock buffer of its own, fed three levels above the leaf whose driver is nearest its pin
# A bank clock pin loads 25 fF, and the bank inputs need 50 ps of hold while they have over 400 ps of setup
# to spare. Clocking the banks 30 to 90 ps ahead of the registers that feed them spares most hold buffers there,
# and the read data, which leaves the bank 200 ps after its clock, gains that setup time.
set bank_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set bank_index 0
foreach pin $::bank_clock_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent $best
    for {set level 0} {$level < 3} {incr level} {
        set driver [$parent getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    if {$parent eq $best} {
        error "cts: leaf [$best getName] is not driven by a buffer"
    }

    set buffer [odb::dbInst_create $block $bank_buffer_master bank_clock_buffer_$bank_index]
    set bank_clock [odb::dbNet_create $block bank_clock_$bank_index]
    $bank_clock setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $bank_clock
    $pin connect $bank_clock

    # Start the buffer just outside the bank edge that carries the pin; detailed placement legalizes it
    set bank_box [[$pin getInst] getBBox]
    if {$x < ([$bank_box xMin] + [$bank_box xMax]) / 2} {
        set buffer_x [expr {[$bank_box xMin] - [ord::microns_to_dbu 2.0]}]
    } else {
        set buffer_x [expr {[$bank_box xMax] + [ord::microns_to_dbu 1.5]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from %s over %s, leaf driver %.1f um away" [[$pin getInst] getName] \
        [$parent getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
    incr bank_index
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the port registers' clock to the registers' mean
# Gated write-queue entries on the fill inputs' paths reached their clock up to 48 ps after the mean at SS in the
# first layout at 833 ps, over the 41.65 ps that sign-off allows.
source [file join [file dirname [info script]] ../common/port_clocks.tcl]
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Reorder the scan chains by clock arrival against the built tree
source [file join [file dirname [info script]] ../common/scan_order.tcl]

# Repair setup and hold at both corners and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
