# Top-level cells by unit and kind

set start_time [clock milliseconds]

proc progress {message} {
    set seconds [expr {([clock milliseconds] - $::start_time) / 1000.0}]
    puts [format "counts: %s (%.1f s)" $message $seconds]
}

proc thousands {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Units in table order, by the instance name prefixes that synthesis keeps
set units {
    ring         "Ring node, registers and crossing" {^u_(ring_node|ring_registers|config_crossing)\.}
    tile_control "Tile control"                      {^u_loader_core\.u_tile_control\.}
    axi_master   "AXI read master"                   {^u_loader_core\.u_(axi_master|beat_steer)\.}
    metadata     "Metadata buffer"                   {^u_loader_core\.u_metadata_buffer\.}
    scheduler    "Fetch scheduler"                   {^u_loader_core\.u_scheduler\.}
    reorder      "Reorder buffer"                    {^u_loader_core\.u_reorder_buffer\.}
    distributor  "Distributor"                       {^u_loader_core\.u_distributor\.}
    read         "Read stations"                     {^u_read_station[0-3]\.}
    writeback    "Write-back stations"               {^u_writeback_(west|east)\.}
    wrappers     "Reset synchronizers and wrappers"  {^u_(core|ring)_reset_sync\.|^axi_reset_registered\$}
    layout       "Added by layout"                   {}
}
set unit_keys {}
foreach {key label pattern} $units {
    lappend unit_keys $key
    set unit_label($key) $label
    set unit_pattern($key) $pattern
}

# Cells that the layout flow adds, by the names it gives them
set origins {
    ports  "port buffers"      {^(input|output)[0-9]+$}
    repair "repair buffers"    {^(load_slew|rebuffer|wire|split|max_cap|max_length)[0-9]+$}
    hold   "hold repair cells" {^hold[0-9]+$}
    clock  "clock-tree cells"  {^clkbuf_|^clkload[0-9]+$|^sram_clock_buffer_[0-9]+$|^(partition|writeback)_clock_delay[0-9]+$|^writeback_clock_buffer_(west|east)$}
    scan   "scan buffers"      {^scan_out_ring_buffer$}
    ties   "tie copies"        {}
}
set origin_keys {}
foreach {key label pattern} $origins {
    lappend origin_keys $key
    set origin_label($key) $label
    set origin_pattern($key) $pattern
    set origin_count($key) 0
}

set kinds {flop clock_gate logic buffer hold tie}
array set kind_label {
    flop       "Flops"
    clock_gate "Clock gates"
    logic      "Logic"
    buffer     "Buffers and repeaters"
    hold       "Hold cells"
    tie        "Tie cells"
}

# Read the database
set database $::env(COUNTS_DB)
set table_path $::env(COUNTS_TABLE)
set title $::env(COUNTS_TITLE)
read_db $database
set block [ord::get_db_block]
set instances [$block getInsts]
progress "read $database, [thousands [llength $instances]] instances"

# Classify every instance by master and name
proc origin_of_name {name type} {
    global origin_keys origin_pattern block
    # The flow copies a tie cell for each load and names the copy after it
    if {$type in {CORE_TIEHIGH CORE_TIELOW} && [regexp {^(.*)_[0-9]+$} $name -> load]
        && [$block findInst $load] ne "NULL"} {
        return ties
    }
    foreach key $origin_keys {
        if {$origin_pattern($key) ne "" && [regexp $origin_pattern($key) $name]} {
            return $key
        }
    }
    return ""
}

proc unit_of_name {name type} {
    global unit_keys unit_pattern
    if {[regexp {^_[0-9]+_$} $name]} {
        return unnamed
    }
    if {[origin_of_name $name $type] ne ""} {
        return layout
    }
    foreach key $unit_keys {
        if {$unit_pattern($key) ne "" && [regexp $unit_pattern($key) $name]} {
            return $key
        }
    }
    return ""
}

proc kind_of_cell {name master type added} {
    switch -- $type {
        CORE_TIEHIGH - CORE_TIELOW {
            return tie
        }
        CORE {}
        default {
            return ""
        }
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        return flop
    }
    if {[regexp {^ICGx} $master]} {
        return clock_gate
    }
    if {[regexp {^HB[1-4]x} $master]} {
        return hold
    }
    if {[regexp {^BUFx} $master]} {
        if {[regexp {^hold[0-9]+$} $name]} {
            return hold
        }
        return buffer
    }
    # Inverters from synthesis are logic, those that the flow adds are repeaters
    if {[regexp {^(INV|CKINVDC)x} $master]} {
        return [expr {$added ? "buffer" : "logic"}]
    }
    if {[regexp {^(N?AND[2-5]|N?OR[2-5]|XN?OR2|AOI?[0-9]+|OAI?[0-9]+|A2O1A1O?1?I|O2A1O1I|MAJI?|FA|HA)x} $master]} {
        return logic
    }
    return ""
}

array set apart {partitions 0 srams 0 taps 0 fill 0 decap 0}
set counted {}
set unclassified {}
foreach inst $instances {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    set id [$inst getId]

    switch -- $type {
        CORE_WELLTAP {
            incr apart(taps)
            continue
        }
        CORE_SPACER {
            if {[regexp {^DECAP} $master]} {
                incr apart(decap)
            } elseif {[regexp {^FILLER} $master]} {
                incr apart(fill)
            } else {
                lappend unclassified "$name ($master, $type)"
            }
            continue
        }
        BLOCK {
            if {$master eq "tlu_quadrant"} {
                incr apart(partitions)
                set role($id) partition
            } elseif {[regexp {^fake(ram|regfile)} $master] && [unit_of_name $name $type] ni {"" unnamed layout}} {
                incr apart(srams)
                set role($id) [unit_of_name $name $type]
            } else {
                lappend unclassified "$name ($master, $type)"
            }
            continue
        }
    }

    set unit [unit_of_name $name $type]
    set kind [kind_of_cell $name $master $type [expr {$unit eq "layout"}]]
    if {$unit eq "" || $kind eq ""} {
        lappend unclassified "$name ($master, $type)"
        continue
    }
    set role($id) $unit
    set kind_of($id) $kind
    set master_of($id) $master
    lappend counted $id
    if {$unit eq "layout"} {
        incr origin_count([origin_of_name $name $type])
    }
}
progress "[thousands [llength $counted]] cells to count, [thousands $apart(partitions)] partitions and\
          [thousands $apart(srams)] SRAMs apart, [thousands [expr {$apart(taps) + $apart(fill) + $apart(decap)}]]\
          taps, fill and decap apart"

if {[llength $counted] == 0} {
    puts "counts: FAIL, no cells to count in $database"
    exit 1
}
if {[llength $unclassified] > 0} {
    foreach cell [lrange $unclassified 0 19] {
        puts "counts: cannot classify $cell"
    }
    puts "counts: FAIL, [llength $unclassified] cells of no known unit or kind in $database"
    exit 1
}

# Connect drivers and loads, leaving out supply and scan pins
foreach id [array names role] {
    set outputs($id) {}
    set inputs($id) {}
}
foreach inst $instances {
    set id [$inst getId]
    if {![info exists role($id)]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net_id [$net getId]
        if {[$pin isOutputSignal]} {
            lappend outputs($id) $net_id
            set driver($net_id) $id
        } elseif {[[$pin getMTerm] getName] ni {SI SE}} {
            lappend inputs($id) $net_id
            lappend loads($net_id) $id
            if {[info exists kind_of($id)] && $kind_of($id) eq "flop" && [[$pin getMTerm] getName] eq "D"} {
                set flop_data($net_id) 1
            }
        }
    }
}
progress "connected [thousands [array size driver]] driven nets"

# Give an unnamed cell the unit that takes the largest share of its output.
# Every load pin weighs the same, and an unnamed load or a cell added by layout passes on its own shares.
proc add_share {totals_name share} {
    upvar $totals_name totals
    dict for {unit weight} $share {
        if {[dict exists $totals $unit]} {
            set weight [expr {[dict get $totals $unit] + $weight}]
        }
        dict set totals $unit $weight
    }
}

proc normalized {totals} {
    set sum 0.0
    dict for {unit weight} $totals {
        set sum [expr {$sum + $weight}]
    }
    set share {}
    dict for {unit weight} $totals {
        dict set share $unit [expr {$weight / $sum}]
    }
    return $share
}

proc own_share {id} {
    set unit $::role($id)
    if {$unit in {unnamed layout partition}} {
        return ""
    }
    return [dict create $unit 1.0]
}

proc forward_share {id} {
    global forward visiting
    if {[info exists forward($id)]} {
        return $forward($id)
    }
    if {[info exists visiting($id)]} {
        return {}
    }
    set visiting($id) 1
    set totals {}
    foreach net $::outputs($id) {
        if {![info exists ::loads($net)]} {
            continue
        }
        foreach load $::loads($net) {
            if {$::role($load) in {unnamed layout}} {
                add_share totals [forward_share $load]
            } else {
                add_share totals [own_share $load]
            }
        }
    }
    set forward($id) [normalized $totals]
    return $forward($id)
}

# Where the output reaches no unit, take the share of the drivers instead
proc backward_share {id} {
    global backward visiting_back
    if {[info exists backward($id)]} {
        return $backward($id)
    }
    if {[info exists visiting_back($id)]} {
        return {}
    }
    set visiting_back($id) 1
    set totals {}
    foreach net $::inputs($id) {
        if {![info exists ::driver($net)]} {
            continue
        }
        set source $::driver($net)
        switch -- $::role($source) {
            unnamed {
                set share [forward_share $source]
                if {[dict size $share] == 0} {
                    set share [backward_share $source]
                }
                add_share totals $share
            }
            layout {
                add_share totals [backward_share $source]
            }
            default {
                add_share totals [own_share $source]
            }
        }
    }
    set backward($id) [normalized $totals]
    return $backward($id)
}

# Ties go to the unit listed first
proc largest {share} {
    set best ""
    set best_weight -1.0
    foreach key $::unit_keys {
        if {[dict exists $share $key] && [dict get $share $key] > $best_weight + 1e-9} {
            set best $key
            set best_weight [dict get $share $key]
        }
    }
    return $best
}

interp recursionlimit {} 20000

# Attribute the unnamed cells
set by_loads 0
set by_drivers 0
set by_neither 0
foreach id $counted {
    if {$role($id) ne "unnamed"} {
        set unit_of($id) $role($id)
        continue
    }
    set unit [largest [forward_share $id]]
    if {$unit ne ""} {
        incr by_loads
    } else {
        set unit [largest [backward_share $id]]
        if {$unit ne ""} {
            incr by_drivers
        } else {
            set unit wrappers
            incr by_neither
        }
    }
    set unit_of($id) $unit
}
set unnamed_total [expr {$by_loads + $by_drivers + $by_neither}]
progress "attributed [thousands $unnamed_total] unnamed cells: [thousands $by_loads] by their loads,\
          [thousands $by_drivers] by their drivers, [thousands $by_neither] to the wrappers"

# Count the logic right behind and right in front of flops
set behind_flops 0
set before_flops 0
foreach id $counted {
    if {$kind_of($id) ne "logic"} {
        continue
    }
    if {[regexp {^(INV|CKINVDC)x} $master_of($id)]} {
        set net [lindex $inputs($id) 0]
        if {[info exists driver($net)] && [info exists kind_of($driver($net))] && $kind_of($driver($net)) eq "flop"} {
            incr behind_flops
        }
    }
    foreach net $outputs($id) {
        if {[info exists flop_data($net)]} {
            incr before_flops
            break
        }
    }
}
progress "[thousands $behind_flops] inverters right behind a flop, [thousands $before_flops] logic cells drive a flop's data pin"

# Count
foreach unit $unit_keys {
    foreach kind $kinds {
        set count($unit,$kind) 0
    }
}
foreach id $counted {
    incr count($unit_of($id),$kind_of($id))
}
set grand 0
foreach kind $kinds {
    set kind_total($kind) 0
}
foreach unit $unit_keys {
    set unit_total($unit) 0
    foreach kind $kinds {
        incr unit_total($unit) $count($unit,$kind)
        incr kind_total($kind) $count($unit,$kind)
    }
    incr grand $unit_total($unit)
}
if {$grand != [llength $counted]} {
    puts "counts: FAIL, the table holds $grand of [llength $counted] cells"
    exit 1
}

# Print the table
set header [format "%-34s" Unit]
foreach kind $kinds {
    append header [format " %11s" [lindex $kind_label($kind) 0]]
}
append header [format " %8s" Total]
puts $header
foreach unit $unit_keys {
    set line [format "%-34s" $unit_label($unit)]
    foreach kind $kinds {
        append line [format " %11s" [thousands $count($unit,$kind)]]
    }
    puts "$line [format %8s [thousands $unit_total($unit)]]"
}
set line [format "%-34s" Total]
foreach kind $kinds {
    append line [format " %11s" [thousands $kind_total($kind)]]
}
puts "$line [format %8s [thousands $grand]]"

# Write the table for the specification
set rows {}
set row [list Unit]
foreach kind $kinds {
    lappend row $kind_label($kind)
}
lappend rows [lappend row Total]
foreach unit $unit_keys {
    set row [list $unit_label($unit)]
    foreach kind $kinds {
        lappend row [thousands $count($unit,$kind)]
    }
    lappend rows [lappend row [thousands $unit_total($unit)]]
}
set row [list Total]
foreach kind $kinds {
    lappend row [thousands $kind_total($kind)]
}
lappend rows [lappend row [thousands $grand]]

set file [open $table_path w]
puts $file ".. Generated by flow/pecan_tlu/cell_counts.tcl (make cell-counts-top) from [file tail $database]."
puts $file ""
puts $file ".. list-table:: $title"
puts $file "   :header-rows: 1"
puts $file ""
foreach row $rows {
    puts $file "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
        puts $file "     - $cell"
    }
}
puts $file ""
puts $file "Apart from the table: [thousands $apart(partitions)] partitions, [thousands $apart(srams)] SRAMs,\
            [thousands $apart(taps)] taps, [thousands $apart(fill)] fill cells and [thousands $apart(decap)] decap\
            cells. Of the [thousands $unnamed_total] unnamed cells, [thousands $by_loads] take the unit of their\
            loads, [thousands $by_drivers] that of their drivers, and [thousands $by_neither] reach no unit and\
            count with the wrappers."
puts $file ""
set added {}
foreach key $origin_keys {
    lappend added "$origin_label($key) ([thousands $origin_count($key)])"
}
if {$unit_total(layout) > 0} {
    set added_text "The cells added by layout are [join [lrange $added 0 end-1] {, }] and [lindex $added end]."
} else {
    set added_text "No cells were added by layout."
}
puts $file "Of the logic, [thousands $behind_flops] cells are inverters driven straight by a flop, and\
            [thousands $before_flops] cells drive a flop's data pin. $added_text"
close $file
progress "wrote $table_path"
puts "counts: PASS, [thousands $grand] cells in $database"
