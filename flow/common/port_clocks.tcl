# Port registers' clock against the registers' mean

# The port budgets count from the mean clock arrival at the level's registers, and sign-off holds the registers
# on port paths within 5% of the period of it. Sourced from a clock-tree hook once the constraints are read
# against the built tree.
set block [ord::get_db_block]

proc port_clock_mean {} {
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

# Feed the clock gates of port registers from higher in the tree
# A gate's registers see the gate's own delay and its branch's on top of the leaf that feeds the gate, so in
# release 1.3 the AXI read data and the read stations' data reached their clock about 70 ps after the registers'
# mean, from which the port budgets count. That took most of the top's hold cells on the port paths and about
# 87 ps of skew at flops. Each gate that clocks port registers is moved up the tree one buffer level at a time,
# while its port registers arrive more than 15 ps after the mean and the upper buffer stands within 150 um.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk}} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash <= 0} {
        continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && $inst ni $port_registers} {
        lappend port_registers $inst
    }
}
puts "cts: [llength $port_registers] port registers"

proc gated_registers {gate port_registers} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$inst in $port_registers} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc mean_arrival {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $insts]}
}

set reach [ord::microns_to_dbu 150.0]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set registers [gated_registers $gate $port_registers]
    if {![llength $registers]} {
        continue
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set before [expr {[mean_arrival $registers] - [port_clock_mean]}]
    set levels 0
    while {[mean_arrival $registers] - [port_clock_mean] > 15.0 && $levels < 3} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_driver [$upper getFirstOutput]
        if {$upper_driver eq "NULL"} {
            break
        }
        lassign [$upper_driver getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
            break
        }
        set lower [$clock_pin getNet]
        set late [expr {[mean_arrival $registers] - [port_clock_mean]}]
        $clock_pin disconnect
        $clock_pin connect $upper
        estimate_parasitics -placement

        # Step back down where the upper buffer overshoots the mean by more than the lower one was late
        if {abs([mean_arrival $registers] - [port_clock_mean]) > $late} {
            $clock_pin disconnect
            $clock_pin connect $lower
            estimate_parasitics -placement
            break
        }
        incr levels
    }
    puts [format "cts: %s clocks %d port registers %.1f ps after the mean, %.1f ps after %d levels up" [$gate getName] \
        [llength $registers] $before [expr {[mean_arrival $registers] - [port_clock_mean]}] $levels]
}

# Speed up the leaves that clock port registers late
# The driver of each leaf that clocks a port register over 15 ps after the mean is swapped to its LVT and then its
# SLVT twin, one step a round, which brings the leaf's registers a few ps earlier. Moving those registers to the
# nearest earlier leaf instead took them 57 ps earlier in release 1.2, and hold repair then padded the port's path.
for {set round 0} {$round < 2} {incr round} {
    set mean [port_clock_mean]
    set drivers {}
    foreach inst $port_registers {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival - $mean <= 15.0} {
            continue
        }
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
            lappend drivers [$driver getInst]
        }
        puts [format "cts: %s %.1f ps after the mean" [$inst getName] [expr {$arrival - $mean}]]
    }
    set swapped 0
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] == 0 && [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] == 0} {
            continue
        }
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
            continue
        }
        replace_cell [$driver getName] $twin
        puts "cts: [$driver getName] now $twin"
        incr swapped
    }
    if {$swapped == 0} {
        break
    }
    estimate_parasitics -placement
}

