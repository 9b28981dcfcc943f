# After detailed routing: the routed repair, then faster delay cells on the input ports' paths that miss setup

source $::env(TOP_ROUTED_REPAIR_TCL)

set block [ord::get_db_block]
set setup_target 3.0
set hold_floor 17.0

# Return the slowest delay cell of size 2 to 4 on a path, or else its slowest HB1xp67 that is not SLVT
proc slowest_delay_cell {block path} {
    set best ""
    set best_delay 0.0
    set single ""
    set single_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin_name [get_full_name [get_property $point pin]]
        if {[regexp {^(.*)/Y$} $pin_name -> inst_name] && $previous ne ""} {
            set master [[[$block findInst $inst_name] getMaster] getName]
            set delay [expr {$arrival - $previous}]
            if {[regexp {^HB[234]xp67_ASAP7_75t_} $master] && $delay > $best_delay} {
                set best $inst_name
                set best_delay $delay
            } elseif {[regexp {^HB1xp67_ASAP7_75t_[RL]$} $master] && $delay > $single_delay} {
                set single $inst_name
                set single_delay $delay
            }
        }
        set previous $arrival
    }
    expr {$best ne "" ? $best : $single}
}

# Speed up the input ports' paths, each round on freshly extracted wires
# The routed repair's estimates passed port paths that extraction and flat timing then found up to 12 ps short of
# their budgets at 833 ps, behind delay cells that the hold repair had placed for the global route's clock
# estimates. The slowest delay cell of each such path goes down one size, which takes 20 to 30 ps from it at SS
# and about 10 ps of hold at FF. A path of HB1xp67 cells alone has its slowest one swapped to the SLVT cell of the
# same size, which takes about a fifth of its delay; a BUFx2 in its place had cost one path 38 ps of hold at FF.
# A cell is left alone where its paths keep less than 17 ps of hold at FF. Every swap keeps the cell's width or
# narrows it on the same origin, so no cell moves, and the swapped cells' nets are routed again. Routing them again
# moves some neighbours' wires at the crowded west end, so the rounds go on until extraction finds no such path,
# at most six.
set rounds 6
for {set round 1} {$round <= $rounds + 1} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    source $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
    set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 -slack_max $setup_target]
    if {![llength $paths]} {
        puts "eco: round $round, no input port path under $setup_target ps of setup"
        break
    }
    if {$round > $rounds} {
        puts "eco: after $rounds rounds, [llength $paths] input port paths stay under $setup_target ps of setup, the worst\
            [format %.1f [get_property [lindex $paths 0] slack]] ps"
        break
    }
    set swaps [dict create]
    foreach path $paths {
        set port [get_full_name [get_property $path startpoint]]
        set inst_name [slowest_delay_cell $block $path]
        if {$inst_name eq ""} {
            puts "eco: round $round, no delay cell on the path from $port, left as it is"
            continue
        }
        set hold [find_timing_paths -through [get_pins $inst_name/Y] -path_delay min -group_path_count 1]
        if {[llength $hold] && [get_property $hold slack] < $hold_floor} {
            puts "eco: round $round, $inst_name keeps [format %.1f [get_property $hold slack]] ps of hold, left as it is"
            continue
        }
        dict set swaps $inst_name [list $port [get_property $path slack]]
    }
    if {![dict size $swaps]} {
        break
    }

    global_route -start_incremental
    dict for {inst_name reason} $swaps {
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        regexp {^HB([1234])xp67_ASAP7_75t_(.*)$} $master -> size flavor
        set other [expr {$size == 1 ? "HB1xp67_ASAP7_75t_SL" : "HB[expr {$size - 1}]xp67_ASAP7_75t_$flavor"}]
        set new_master [[ord::get_db] findMaster $other]
        if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
            error "eco: $inst_name could not become $other"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts [format "eco: round %d, %s %s to %s on the path from %s (%.1f ps)" $round $inst_name $master $other {*}$reason]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    puts "eco: round $round, [dict size $swaps] cells swapped and routed again"
}

# Repair once more after the rounds
# Their routing lengthened a neighbour's wire: the final extraction read 339 ps of slew at two loads of net23532, a
# 102 um branch along channel H, against the 320 ps limit, and sign-off 373 ps. The routed repair mends slew and
# capacitance with its 20% margins, and routes what it changes.
source $::env(TOP_ROUTED_REPAIR_TCL)

# Put delay cells in front of the register inputs still short of hold
# Sign-off's own extraction read wb_in[222] at -0.9 ps of hold at FF where flat timing read +6.0 ps and the repair
# +6.7 ps, so the top aims for 10 ps on extracted wires. An HB1xp67 adds about 12 ps at FF and 35 ps at SS.
set hold_target 10.0
set setup_floor 45.0
source [file join [file dirname [info script]] .. common hold_cells.tcl]
