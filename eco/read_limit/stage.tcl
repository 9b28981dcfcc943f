# Read limit ECO on the routed top

# Load both corners, release 1.0's routed top and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set edits_made {}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc note {text} {
    puts "eco: $text"
    lappend ::edits_made $text
}

# Keep every start cell where it stands, and note the cells whose outputs have no loads at the start
set start_status {}
set unloaded_at_start {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    set outputs 0
    set loads 0
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            incr outputs
            set net [$pin getNet]
            if {$net ne "NULL"} {
                incr loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    incr loads [$load isInputSignal]
                }
            }
        }
    }
    if {$outputs && !$loads} {
        dict set unloaded_at_start [$inst getName] 1
    }
    $inst setPlacementStatus LOCKED
}

# Take out the filler cells, so that new cells find free sites
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
note "removed $fillers filler cells"

# Start an incremental route, so that only the nets touched below are routed again
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental -allow_congestion

# Find issue_ready: the AND of the AR buffer's free flag and the released core reset, which reaches the gate
# through buffers and pairs of inverters
proc buffered_source {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] kind]} {
            break
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$inst findITerm A] getNet]
    }
    list $net $inverted
}

set skid_output [[[$block findInst {u_loader_core.u_axi_master.skid_valid_q$_SDFFE_PP0P_}] findITerm QN] getNet]
set reset_output [[[$block findInst u_core_reset_sync.u_bypass.u_cell] findITerm Y] getNet]
set ready_net ""
foreach pin [$skid_output getITerms] {
    set inst [$pin getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} {
        continue
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne $skid_output
            && [buffered_source [$input getNet]] eq [list $reset_output 0]} {
            set ready_net [[$inst findITerm Y] getNet]
        }
    }
}
if {$ready_net eq ""} {
    error "eco: issue_ready net not found"
}
set ready_loads [lmap pin [$ready_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
note "issue_ready is net [$ready_net getName] with [llength $ready_loads] loads"

# Copy the new and changed registers' cones from the reference netlist
make_net eco_issue_ready_allowed
source $::env(ECO_EDITS)
note "added [llength $eco_new_registers] registers and [llength $eco_new_cells] cone cells"

# Gate issue_ready with the flag, so that neither the scheduler nor the master sees a handshake while the
# limit is reached; the gate stands on the one net that both issue terms of release 1.0 read
set flag {u_loader_core.u_axi_master.limit_reached_q$_DFF_P_}
make_instance eco_issue_gate AND2x2_ASAP7_75t_R
connect_pin [$ready_net getName] eco_issue_gate/A
connect_pin [dict get $eco_register_outputs $flag] eco_issue_gate/B
connect_pin eco_issue_ready_allowed eco_issue_gate/Y
foreach pin $ready_loads {
    set load [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    disconnect_pin [$ready_net getName] [$load getName]/$pin_name
    connect_pin eco_issue_ready_allowed [$load getName]/$pin_name
}
lappend eco_new_cells eco_issue_gate
note "gated issue_ready with the flag in eco_issue_gate"

# Remove the cells that the rebuilt cones left without loads
# Cells that had no loads in release 1.0 (spare input buffers of scan inputs, an empty clock leaf) stay.
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [[$inst getMaster] getName]
        if {[$master isBlock] || [string match SDFH* $name] || [string match ICG* $name] || [string match TAPCELL* $name]} {
            continue
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        if {![llength $outputs]} {
            continue
        }
        set used 0
        foreach pin $outputs {
            set net [$pin getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set used 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set used 1
                }
            }
        }
        if {!$used && ![dict exists $unloaded_at_start [$inst getName]]} {
            lappend removed "[$inst getName] $name"
            set nets [lmap pin [$inst getITerms] {expr {[$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
            delete_instance [$inst getName]
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
                    odb::dbNet_destroy $net
                }
            }
            set sweeping 1
        }
    }
}
note "removed [llength $removed] cells without loads"
foreach entry $removed {
    puts "eco:   removed $entry"
}

# Place the new cells next to their loads, with every start cell held where it stands
# Each pass moves every new cell to the weighted middle of the pins that its outputs drive, a net of n loads
# counting 1/n, until the places settle, so a cone gathers by the register or gate that it feeds. Registers of
# the ring clock follow the pins that drive them instead, because that clock's leaves lie only by the ring logic.
set new_cells [concat $eco_new_registers $eco_new_cells]
set ring_registers [concat [lsearch -all -inline -glob $eco_new_registers {u_ring_registers.*}] \
    [lsearch -all -inline -glob $eco_new_registers {u_config_crossing.pending_*}]]
set places {}
foreach name $new_cells {
    set inst [$block findInst $name]
    set pulls {}
    set by_inputs [expr {$name in $ring_registers}]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$pin getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {$by_inputs != [$pin isInputSignal]} {
            continue
        }
        if {$by_inputs} {
            # Walk back through the new cone to the start cells that drive it
            set others {}
            set pending [list $net]
            set seen {}
            while {[llength $pending]} {
                set pending [lassign $pending current]
                if {[dict exists $seen [$current getName]]} {
                    continue
                }
                dict set seen [$current getName] 1
                set driver [$current getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                if {[[$driver getInst] getName] ni $new_cells} {
                    lappend others $driver
                    continue
                }
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {CLK SE SI}} {
                        lappend pending [$input getNet]
                    }
                }
            }
        } else {
            set others [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        }
        set weight [expr {1.0 / max(1, [llength $others])}]
        foreach other $others {
            set neighbour [[$other getInst] getName]
            if {$neighbour in $new_cells} {
                lappend pulls [list $weight $neighbour]
            } else {
                lassign [$other getAvgXY] found x y
                lappend pulls [list $weight [list $x $y]]
            }
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            lappend pulls [list 1.0 [list $x $y]]
        }
    }
    dict set pull_list $name $pulls
    dict set places $name {}
}
for {set pass 0} {$pass < 100} {incr pass} {
    set moved 0.0
    foreach name $new_cells {
        set total 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach pull [dict get $pull_list $name] {
            lassign $pull weight target
            if {[llength $target] == 1} {
                set target [dict get $places $target]
                if {$target eq ""} {
                    continue
                }
            }
            set total [expr {$total + $weight}]
            set sum_x [expr {$sum_x + $weight * [lindex $target 0]}]
            set sum_y [expr {$sum_y + $weight * [lindex $target 1]}]
        }
        if {$total == 0.0} {
            continue
        }
        set place [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
        set old [dict get $places $name]
        if {$old ne ""} {
            set moved [expr {max($moved, abs([lindex $place 0] - [lindex $old 0]) + abs([lindex $place 1] - [lindex $old 1]))}]
        } else {
            set moved Inf
        }
        dict set places $name $place
    }
    if {$moved < 50} {
        break
    }
}
dict for {name place} $places {
    if {$place eq ""} {
        error "eco: no place found for $name"
    }
    set inst [$block findInst $name]
    $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $inst setPlacementStatus PLACED
}
note "placed [llength $new_cells] new cells after $pass passes"

# Clock each new register from the nearest ungated leaf of its clock
proc clock_leaves {block port} {
    set leaves {}
    set pending [list [list [$block findNet $port] 0]]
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
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} {
                    lassign [$pin getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    return $leaves
}

set domains [dict create ring_clk $ring_registers core_clk [lmap name $eco_new_registers {
    expr {$name in $ring_registers ? [continue] : $name}
}]]
dict for {clock names} $domains {
    set leaves [clock_leaves $block $clock]
    foreach name $names {
        lassign [centre [$block findInst $name]] x y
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
        connect_pin [$best getName] $name/CLK
        note "clocked $name from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
    }
}

# Stitch each clock's new registers into the chain of its nearest existing register
# Each new register takes the scan input of that register, in order of distance, and the last one feeds it.
dict for {clock names} $domains {
    set others {}
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $eco_new_registers
            && [[$inst findITerm SI] getNet] ne "NULL"} {
            lappend others $inst
        }
    }
    set xs [lmap name $names {lindex [centre [$block findInst $name]] 0}]
    set ys [lmap name $names {lindex [centre [$block findInst $name]] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set target ""
    set best_distance Inf
    foreach inst $others {
        lassign [centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set target $inst
            set best_distance $distance
        }
    }
    set scan_enable [[$target findITerm SE] getNet]
    set chain_net [[$target findITerm SI] getNet]
    disconnect_pin [$chain_net getName] [$target getName]/SI
    set order {}
    set remaining $names
    lassign [centre $target] here_x here_y
    while {[llength $remaining]} {
        set next ""
        set next_distance Inf
        foreach name $remaining {
            lassign [centre [$block findInst $name]] name_x name_y
            set distance [expr {abs($name_x - $here_x) + abs($name_y - $here_y)}]
            if {$distance < $next_distance} {
                set next $name
                set next_distance $distance
            }
        }
        lappend order $next
        set remaining [lsearch -all -inline -not -exact $remaining $next]
        lassign [centre [$block findInst $next]] here_x here_y
    }
    set order [lreverse $order]
    foreach name $order {
        connect_pin [$chain_net getName] $name/SI
        connect_pin [$scan_enable getName] $name/SE
        set chain_net [[[$block findInst $name] findITerm QN] getNet]
        if {$chain_net eq "NULL"} {
            make_net ${name}_scan
            connect_pin ${name}_scan $name/QN
            set chain_net [$block findNet ${name}_scan]
        }
    }
    connect_pin [$chain_net getName] [$target getName]/SI
    note "stitched [llength $order] $clock registers into the chain ahead of [$target getName]"
}

# Read the constraints again, so that the crossing exceptions on the pending registers take in the new ones
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the new logic by sizing and buffering, leaving every start cell and every net of start cells alone
set new_nets {}
foreach name $new_cells {
    foreach pin [[$block findInst $name] getITerms] {
        if {[$pin getNet] ne "NULL"} {
            dict set new_nets [[$pin getNet] getName] 1
        }
    }
}
dict for {name status} $start_status {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [list $name]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again -skip_buffer_removal -setup_margin 20
repair_timing -hold -skip_pin_swap -skip_cell_moves -skip_placing_again -hold_margin 10
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
dict for {name status} $start_status {
    if {[$block findInst $name] ne "NULL"} {
        unset_dont_touch [list $name]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap}
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap}

# Legalize the new cells alone: every start cell stays locked while they find free sites
detailed_placement
check_placement

# Report the new cells' places
foreach name [concat $eco_new_registers $eco_new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco:   $name was taken out by the repair"
        continue
    }
    lassign [centre $inst] x y
    puts [format "eco:   placed %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Fill the free sites again
filler_placement $::env(FILL_CELLS)
global_connect

# Route the touched nets
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# List the cells that the ECO added, for the picture and the record
set listing [open $::env(RESULTS_DIR)/eco_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $listing
note "added $added cells in all, listed in eco_cells.txt"

# Give the start cells their own placement status back and write the database
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
note "wrote $::env(RESULTS_DIR)/5_route.odb"
