# Late branches of the top's tree

# Speed up the branches of the tree whose registers arrive late
# The tree builder balances a clock gate's pin, and the gate and the buffers below it come on top. In the first
# layouts at 833 ps about 1,500 of the top's 8,824 registers, behind the distributor's queue gates and on leaves
# around them, reached their clock 25 to 57 ps after the registers' mean at placement estimates, and routed flat
# timing read 86 to 114 ps of skew at flops between layouts that differed only in the grid. Each gate and clock
# buffer whose registers all lie below it and arrive at a mean over 20 ps after the top's mean is swapped to its
# LVT and then its SLVT twin, one step a round, which keeps its pins and load. Feeding such branches from higher in
# the tree instead loaded the nets above and made other branches later (136 ps of skew).
set block [ord::get_db_block]

proc branch_registers {driver} {
    set found {}
    set pending {}
    foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc branch_mean {registers} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $registers]}
}

# Find the gates and clock buffers of the core clock's tree, the partitions' delay buffers aside
set branches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match ICG* $master] || ([string match clkbuf_* [$inst getName]] && [regexp {^BUF} $master]))} {
        continue
    }
    set registers [branch_registers $inst]
    if {[llength $registers]} {
        lappend branches [list $inst $registers]
    }
}

for {set round 0} {$round < 2} {incr round} {
    set mean [port_clock_mean]
    set swapped 0
    foreach branch $branches {
        lassign $branch inst registers
        set late [expr {[branch_mean $registers] - $mean}]
        if {$late <= 20.0} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] == 0 && [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] == 0} {
            continue
        }
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
            continue
        }
        replace_cell [$inst getName] $twin
        puts [format "cts: %s clocks %d registers %.1f ps after the mean, now %s" [$inst getName] [llength $registers] $late $twin]
        incr swapped
    }
    puts "cts: round $round sped up $swapped late branches"
    if {$swapped == 0} {
        break
    }
    estimate_parasitics -placement
}
