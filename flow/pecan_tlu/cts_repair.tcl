# SRAMs on the register tree, then timing repair

set block [ord::get_db_block]

# Collect the ungated leaf nets of the core tree with their drivers
# Walk down from core_clk through buffers and inverters, stopping at clock gates and blocks, and keep the
# nets of true polarity that clock registers.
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
        if {[regexp {^(BUF|INV|CKINV)} $master kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ ($kind ne "BUF")}]]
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
puts "cts: [llength $leaves] ungated leaf nets under core_clk"

# Give each SRAM a clock buffer of its own, fed three levels above the leaf whose driver is nearest its pins
# The SRAM inputs need about 50 ps of hold, so clocking the SRAM a little ahead of the registers that feed it
# spares hold buffers, and its read data, which leaves about 200 ps after the clock, gains that time.
set sram_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set sram_insts {}
foreach pin $::sram_clock_pins {
    dict lappend sram_insts [[$pin getInst] getName] $pin
}
set sram_index 0
dict for {name pins} $sram_insts {
    set inst [$block findInst $name]
    lassign [[lindex $pins 0] getAvgXY] found x y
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

    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
    set sram_clock [odb::dbNet_create $block sram_clock_$sram_index]
    $sram_clock setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_clock
    foreach pin $pins {
        $pin connect $sram_clock
    }

    # Start the buffer just outside the SRAM edge that carries the pins; detailed placement legalizes it
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}]
    } else {
        set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 1.5]}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s (%d pins) clocked from %s over %s, leaf driver %.1f um away" $name [llength $pins] \
        [$parent getName] [$buffer getName] [ord::dbu_to_microns $best_distance]]
    incr sram_index
}

# Place the clock buffers that serve only a write-back station inside its fence, at the middle of their sinks
# The legalizer stacked them on the fence's inner edge, so each leaf ran its clock wire up to 20 um back along the
# crowded channel. Leaves are placed before the buffers that drive them.
foreach station {west east} {
    set group [$block findGroup writeback_${station}_group]
    set buffers {}
    foreach inst [$block getInsts] {
        if {![string match "u_writeback_${station}.*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] in $buffers} {
            continue
        }
        set only_station 1
        foreach sink [[$driver getNet] getITerms] {
            if {[$sink isInputSignal] && ![string match "u_writeback_${station}.*" [[$sink getInst] getName]]} {
                set only_station 0
            }
        }
        if {$only_station && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            lappend buffers [$driver getInst]
        }
    }
    foreach inst $buffers {
        set total_x 0
        set total_y 0
        set sinks 0
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lassign [$sink getAvgXY] found x y
                incr total_x $x
                incr total_y $y
                incr sinks
            }
        }
        if {$sinks} {
            $inst setLocation [expr {$total_x / $sinks}] [expr {$total_y / $sinks}]
        }
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts "cts: [llength $buffers] clock buffers of u_writeback_$station placed in its fence"
}

# Connect the new buffers and legalize
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the partition clock pins against the top's registers
# A partition pin should arrive earlier than the top's registers by the partition's own insertion delay.
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match SDFH* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$total / $count}
}

proc report_partition_balance {} {
    set total 0.0
    set count 0
    set earliest Inf
    set latest -Inf
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match SDFH* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} {
            set arrival [get_property $pin arrival_max_rise]
            set total [expr {$total + $arrival}]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    puts [format "cts: %d top core registers, clock arrival mean %.1f ps, from %.1f to %.1f ps" $count $mean $earliest $latest]
    foreach quadrant {0 1 2 3} {
        set arrival [get_property [get_pins u_quadrant$quadrant/core_clk] arrival_max_rise]
        puts [format "cts: u_quadrant%d/core_clk arrives at %.1f ps, %.1f ps before the top's mean" $quadrant $arrival [expr {$mean - $arrival}]]
    }
    foreach pin [get_pins {*/clk */rclk */wclk}] {
        puts [format "cts: %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
}
report_partition_balance

# Delay the four partition clock pins together until the partitions' registers meet the top's
# The tree builder balances a partition by the largest insertion delay in its timing view, which carries the 5%
# late derate and grows with slew, so it clocks the partitions about 50 ps early. The partition's registers see
# their clock 269 ps after its pin at SS, by the partition's own tree. The four copies get the same number of
# buffers, because the tree reaches their pins over equal branches: delayed one at a time against a 12 ps step,
# one copy took a second buffer and its registers came 24 ps after the others'.
set partition_latency 269.0
set delay_master BUFx2_ASAP7_75t_R
set top_mean [mean_register_arrival]
proc partition_gap {top_mean partition_latency} {
    set total 0.0
    foreach quadrant {0 1 2 3} {
        set total [expr {$total + $top_mean - [get_property [get_pins u_quadrant$quadrant/core_clk] arrival_max_rise] - $partition_latency}]
    }
    expr {$total / 4}
}
set added 0
while {$added < 8 && [partition_gap $top_mean $partition_latency] >= 12.0} {
    foreach quadrant {0 1 2 3} {
        insert_buffer -buffer_cell $delay_master -load_pins [list u_quadrant$quadrant/core_clk] \
            -buffer_name partition_clock_delay -net_name partition_clock_delay
    }
    estimate_parasitics -placement
    incr added
}
# Trim the copies that arrive late with faster twins of their last delay buffer
# The tree builder reaches the two partition rows over branches that differ by 10 to 15 ps, which is less than
# one delay buffer. A late copy's last buffer is swapped to its LVT and then its SLVT twin, one step a round,
# while the copy arrives over 4 ps after the earliest one; the twins share footprint and pins.
set twins {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
for {set round 0} {$added > 0 && $round < 2} {incr round} {
    set arrivals {}
    foreach quadrant {0 1 2 3} {
        lappend arrivals [get_property [get_pins u_quadrant$quadrant/core_clk] arrival_max_rise]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set swapped 0
    foreach quadrant {0 1 2 3} arrival $arrivals {
        if {$arrival - $earliest <= 4.0} {
            continue
        }
        set buffer [[[[$block findInst u_quadrant$quadrant] findITerm core_clk] getNet] getFirstOutput]
        set buffer [$buffer getInst]
        set step [lsearch $twins [[$buffer getMaster] getName]]
        if {$step < 0 || $step == [llength $twins] - 1} {
            continue
        }
        replace_cell [$buffer getName] [lindex $twins [expr {$step + 1}]]
        puts [format "cts: u_quadrant%d/core_clk at %.1f ps, %.1f ps after the earliest copy, %s now %s" $quadrant $arrival \
            [expr {$arrival - $earliest}] [$buffer getName] [lindex $twins [expr {$step + 1}]]]
        incr swapped
    }
    if {$swapped == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach quadrant {0 1 2 3} {
    set pin [get_pins u_quadrant$quadrant/core_clk]
    puts [format "cts: u_quadrant%d/core_clk delayed by %d buffers, its registers %.1f ps from the top's mean" $quadrant $added \
        [expr {[get_property $pin arrival_max_rise] + $partition_latency - $top_mean}]]
}

# Bring the port registers' clock to the registers' mean
source [file join [file dirname [info script]] ../common/port_clocks.tcl]

# Feed the late branches from higher in the tree
source [file join [file dirname [info script]] late_branches.tcl]

# Legalize the delay buffers and report the balance
detailed_placement
estimate_parasitics -placement
report_partition_balance
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Bound the partitions' outputs by their budgets for the repairs below
# The partition's registers see their clock a mean 147 ps after its pin at FF, 154 ps with the 5% late derate
# that flat timing takes that mean with.
set ::partition_latency $partition_latency
set ::partition_latency_fast 154.0
source [file join [file dirname [info script]] partition_budgets.tcl]

# Reorder the scan chains by clock arrival against the built tree
source [file join [file dirname [info script]] ../common/scan_order.tcl]

# Free the delay cells for hold repair
# The dont-use pattern *xp* also bars the HB delay cells, so hold repair padded the port paths with chains of
# plain buffers: about 6,400 on wb_in and axi_rdata alone, which crowded the channel.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup a few cells at a time, then hold at both corners, and legalize
# A whole repair met setup here with 1,505 new buffers where five ends missed by 20 ps, among them a repeater
# on each bit of the upper partitions' read data, which meets setup by 370 ps and whose repeaters can only
# stand in the channel beside the write-back bus.
repair_timing_helper -setup -few_cells

# Repair hold against the way each kind of path moves up to routed flat timing
# From this stage to routed flat timing, hold moved by a mean of +15 ps on port paths and +25 ps at the write-back
# stations, by -3.8 ps on partition inputs (one in twenty by more than 12 ps), and by +2 to +3 ps on scan hops and
# other paths (Release 1.1 baseline record). So this repair takes the core ports' minimum delays 10 ps later and
# asks 5 ps more of the partition inputs; both return to their budgets after it, and the repairs at global route
# and after routing judge them against the budgets alone.
set shift_ports 0
foreach {pattern domain direction delay} $budgets {
    if {$domain ne "core"} {
        continue
    }
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
        set_input_delay {*}$core_outside -min 10 $ports
    } else {
        set_output_delay {*}$core_outside -min 10 $ports
    }
    incr shift_ports [llength $ports]
}
puts "cts: $shift_ports core ports repaired against a minimum delay 10 ps later than their budget"
set ::partition_input_margin 5.0
source [file join [file dirname [info script]] partition_budgets.tcl]
repair_timing_helper -hold
foreach {pattern domain direction delay} $budgets {
    if {$domain ne "core"} {
        continue
    }
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
        set_input_delay {*}$core_outside -min 0 $ports
    } else {
        set_output_delay {*}$core_outside -min 0 $ports
    }
}
set ::partition_input_margin 0.0
source [file join [file dirname [info script]] partition_budgets.tcl]

# Move the hold cells of wb_in into the side strip, level with their pins
# Hold repair put two cells on most bits beside the station's registers, and 560 of them in the channel
# overflowed its horizontal tracks. In the strip each bit's chain stands between its pin and its port buffer,
# and only one wire a bit runs on into the channel.
set strip_x [expr {([[$block getCoreArea] xMin] + [[[$block findInst u_quadrant0] getBBox] xMin]) / 2}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match {wb_in*} [$bterm getName]]} {
        continue
    }
    set pin_y [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[regexp {^HB} [[$inst getMaster] getName]]} {
                $inst setLocation $strip_x $pin_y
                incr moved
            }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "cts: $moved hold cells of wb_in moved into the west side strip"

detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_partition_balance
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
