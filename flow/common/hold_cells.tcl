# Delay cells in front of the register inputs of a routed top that are short of hold
# The caller sets hold_target and setup_floor (ps) and has sourced the routed repair. Each round works on freshly
# extracted wires, read back from a SPEF as the final report reads them. An HB1xp67 goes in front of every
# register input under hold_target at FF whose setup slack at SS is at least setup_floor, the cells already placed
# are locked while the new ones are legalized, and the touched nets are routed again.

set block [ord::get_db_block]

# Time the paths out of the partitions from their clocks again
# The layout's constraints bound each partition output by a maximum delay from the pin (partition_budgets.tcl),
# which cuts the clocked paths through the partition there, for hold too: the repair never saw the read stations'
# inputs from the partitions.
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == tlu_quadrant" *] -filter "direction == output"]

for {set round 1} {$round <= 4} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/hold_cells.spef
    read_spef $::env(RESULTS_DIR)/hold_cells.spef
    source $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_path_exceptions -setup -from $partition_outputs
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -slack_max $hold_target]
    set pins {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[get_cells -quiet -of_objects $pin] eq "" || $name in $pins} {
            continue
        }
        set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {[llength $setup] && [get_property $setup slack] < $setup_floor} {
            puts "hold cells: round $round, $name keeps [format %.1f [get_property $setup slack]] ps of setup, left as it is"
            continue
        }
        lappend pins $name
    }
    if {![llength $pins]} {
        puts "hold cells: round $round, no register input under $hold_target ps of hold"
        break
    }
    if {$round == 4} {
        puts "hold cells: after 3 rounds, [llength $pins] register inputs stay under $hold_target ps of hold"
        break
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach name $pins {
        set box [[$block findITerm $name] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $name] \
            -buffer_name eco_hold -net_name eco_hold -location $location]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        set inst [$block findInst $buffer_name]
        if {$inst eq "NULL"} {
            error "hold cells: the cell in front of $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "hold cells: round $round, $buffer_name in front of $name"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    puts "hold cells: round $round, [llength $pins] delay cells added and routed"
}
