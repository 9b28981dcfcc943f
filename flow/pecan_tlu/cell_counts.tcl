# Cells of either level by unit and kind

set start_time [clock milliseconds]

proc progress {message} {
    set seconds [expr {([clock milliseconds] - $::start_time) / 1000.0}]
    puts [format "counts: %s (%.1f s)" $message $seconds]
}

proc thousands {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc fail {message} {
    puts "counts: FAIL, $message"
    exit 1
}

# Read the database
set database $::env(COUNTS_DB)
set table_path $::env(COUNTS_TABLE)
set title $::env(COUNTS_TITLE)
set target [expr {[info exists ::env(COUNTS_TARGET)] ? $::env(COUNTS_TARGET) : "cell-counts-top"}]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set instances [$block getInsts]
progress "read $database, level $level, [thousands [llength $instances]] instances"

# Units in table order, by the instance name prefixes that synthesis keeps
# A cell that reaches no unit through its loads or its drivers counts with the level's fallback unit.
switch -- $level {
    pecan_tlu {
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
            spares       "Spare cells"                       {^spare_[0-9]+_}
            layout       "Added by layout"                   {}
        }
        set fallback wrappers

        # Release 1.1's ECO copies cone cells from its reference netlist under numbered names of its own
        set unnamed_pattern {^_[0-9]+_$|^eco_cell_[0-9]+$|^eco_issue_gate$}
        set clock_pattern {^clkbuf_|^clkload[0-9]+$|^sram_clock_buffer_[0-9]+$|^(partition|writeback)_clock_delay[0-9]+$|^writeback_clock_buffer_(west|east)$}
        set scan_pattern {^scan_out_ring_buffer$}
        set rebuilt_pattern {}
        set level_label top
        set fallback_text "the wrappers"
    }
    tlu_quadrant {
        set units {
            fill         "Fill input"                        {^u_fill_input\.}
            expand       "Pointer expansion"                 {^g_expand\\\[[01]\\\]\.u_expand\.}
            queues       "Write queues"                      {^g_bank\\\[[0-7]\\\]\.u_queue\.}
            banks        "Banks"                             {^g_bank\\\[[0-7]\\\]\.u_bank\.}
            buffer_state "Buffer state"                      {^u_buffer_state\.}
            read_port    "Read port"                         {^u_read_port\.}
            glue         "Partition glue"                    {}
            spares       "Spare cells"                       {^spare_[0-9]+_}
            layout       "Added by layout"                   {}
        }
        set fallback glue
        set unnamed_pattern {^_[0-9]+_$}
        set clock_pattern {^clkbuf_|^clkload[0-9]+$|^bank_clock_buffer_[0-9]+$}
        set scan_pattern {^scan_out_buffer_[0-7]$}

        # The partition's repair rebuilt a few cones of logic, whose cells it names remap<N>
        set rebuilt_pattern {^remap[0-9]+$}
        set level_label partition
        set fallback_text "the partition glue"
    }
    default {
        fail "no unit table for the level $level in $database"
    }
}
set unit_keys {}
foreach {key label pattern} $units {
    lappend unit_keys $key
    set unit_label($key) $label
    set unit_pattern($key) $pattern
}

# Cells that the layout flow adds, by the names it gives them
set origins [list \
    ports   "port buffers"      {^(input|output)[0-9]+$} \
    repair  "repair buffers"    {^(load_slew|rebuffer|wire|split|max_cap|max_length|eco_slew)[0-9]+$} \
    rebuilt "rebuilt logic"     $rebuilt_pattern \
    hold    "hold repair cells" {^(eco_)?hold[0-9]+$} \
    clock   "clock-tree cells"  $clock_pattern \
    scan    "scan buffers"      $scan_pattern \
    ties    "tie copies"        {}]
set origin_keys {}
foreach {key label pattern} $origins {
    if {$key eq "rebuilt" && $pattern eq ""} {
        continue
    }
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
    global unit_keys unit_pattern unnamed_pattern
    if {[regexp $unnamed_pattern $name]} {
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
        if {[regexp {^(eco_)?hold[0-9]+$} $name]} {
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
            if {$master eq "tlu_quadrant" && $level eq "pecan_tlu"} {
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
    set name_of($id) $name
    lappend counted $id
    if {$unit eq "layout"} {
        set origin_of($id) [origin_of_name $name $type]
        incr origin_count($origin_of($id))
    }
}
progress "[thousands [llength $counted]] cells to count, [thousands $apart(partitions)] partitions and\
          [thousands $apart(srams)] SRAMs apart, [thousands [expr {$apart(taps) + $apart(fill) + $apart(decap)}]]\
          taps, fill and decap apart"

if {[llength $counted] == 0} {
    fail "no cells to count in $database"
}
if {[llength $unclassified] > 0} {
    foreach cell [lrange $unclassified 0 19] {
        puts "counts: cannot classify $cell"
    }
    fail "[llength $unclassified] cells of no known unit or kind in $database"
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
            set driver_pin($net_id) [[$pin getMTerm] getName]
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
            set unit $fallback
            incr by_neither
        }
    }
    set unit_of($id) $unit
}
set unnamed_total [expr {$by_loads + $by_drivers + $by_neither}]
progress "attributed [thousands $unnamed_total] unnamed cells: [thousands $by_loads] by their loads,\
          [thousands $by_drivers] by their drivers, [thousands $by_neither] to $unit_label($fallback)"

# Count the inverters on a flop's QN and the logic right in front of flops
array set behind_flops {logic 0 buffer 0}
set before_flops 0
foreach id $counted {
    if {[regexp {^(INV|CKINVDC)x} $master_of($id)]} {
        set net [lindex $inputs($id) 0]
        if {$net ne "" && [info exists driver($net)] && [info exists kind_of($driver($net))]
            && $kind_of($driver($net)) eq "flop" && $driver_pin($net) eq "QN"} {
            incr behind_flops($kind_of($id))
        }
    }
    if {$kind_of($id) ne "logic"} {
        continue
    }
    foreach net $outputs($id) {
        if {[info exists flop_data($net)]} {
            incr before_flops
            break
        }
    }
}
set behind_total [expr {$behind_flops(logic) + $behind_flops(buffer)}]
progress "[thousands $behind_total] inverters on a flop's QN ([thousands $behind_flops(logic)] from synthesis,\
          [thousands $behind_flops(buffer)] added by layout), [thousands $before_flops] logic cells drive a flop's data pin"

# Count the hold repair cells by master, and the delay cells under other names
array set hold_masters {BUF 0 HB 0 other 0}
set hold_names {}
set delay_elsewhere [dict create]
foreach id $counted {
    set named [regexp {^hold[0-9]+$} $name_of($id)]
    if {$named} {
        lappend hold_names $name_of($id)
        if {[regexp {^(BUF|HB)} $master_of($id) -> family]} {
            incr hold_masters($family)
        } else {
            incr hold_masters(other)
        }
    } elseif {[regexp {^HB} $master_of($id)]} {
        set origin [expr {[info exists origin_of($id)] ? $origin_label($origin_of($id)) : "synthesis"}]
        dict incr delay_elsewhere $origin
    }
}
set delay_elsewhere_total 0
set delay_elsewhere_text {}
dict for {origin number} $delay_elsewhere {
    incr delay_elsewhere_total $number
    lappend delay_elsewhere_text "[thousands $number] $origin"
}
set hold_names [lsort $hold_names]
progress "[thousands [llength $hold_names]] hold repair cells named hold<N> ([thousands $hold_masters(BUF)] BUF,\
          [thousands $hold_masters(HB)] HB, [thousands $hold_masters(other)] other), [thousands $delay_elsewhere_total]\
          HB delay cells under other names"
if {[info exists ::env(COUNTS_HOLD_NAMES)]} {
    set file [open $::env(COUNTS_HOLD_NAMES) w]
    puts $file [join [lsort $hold_names] "\n"]
    close $file
}

# Date the hold repair cells by the earlier stages' lists of them, given as label and file pairs
set stage_text {}
if {[info exists ::env(COUNTS_EARLIER)] && [llength $::env(COUNTS_EARLIER)]} {
    set remaining $hold_names
    set previous_label ""
    foreach {label path} $::env(COUNTS_EARLIER) {
        if {![file readable $path]} {
            fail "no list of hold repair cells at $label ($path)"
        }
        set file [open $path]
        set earlier [dict create]
        foreach name [split [string trim [read $file]] "\n"] {
            if {$name ne ""} {
                dict set earlier $name 1
            }
        }
        close $file
        set found 0
        set later {}
        foreach name $remaining {
            if {[dict exists $earlier $name]} {
                incr found
            } else {
                lappend later $name
            }
        }
        set remaining $later
        set gone 0
        dict for {name flag} $earlier {
            if {[lsearch -exact -sorted $hold_names $name] < 0} {
                incr gone
            }
        }
        lappend stage_text [list $label $found $gone]
        puts "counts: figure hold_repair_by_$label $found"
        progress "[thousands $found] of them first seen at $label ([thousands [dict size $earlier]] there, [thousands $gone] of those gone since)"
        set previous_label $label
    }
    set after_count [llength $remaining]
    lappend stage_text [list "after $previous_label" $after_count 0]
    puts "counts: figure hold_repair_after_$previous_label $after_count"
    progress "[thousands $after_count] of them added after $previous_label"
}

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
    fail "the table holds $grand of [llength $counted] cells"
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

# Print the figures for the records
set figures [list \
    level $level \
    cells $grand \
    flops $kind_total(flop) \
    hold_kind $kind_total(hold) \
    hold_repair [llength $hold_names] \
    hold_repair_buf $hold_masters(BUF) \
    hold_repair_hb $hold_masters(HB) \
    delay_cells_elsewhere $delay_elsewhere_total \
    inverters_on_qn $behind_total \
    inverters_on_qn_synthesis $behind_flops(logic) \
    inverters_on_qn_layout $behind_flops(buffer) \
    added_by_layout $unit_total(layout) \
    spares $unit_total(spares)]
foreach {name value} $figures {
    puts "counts: figure $name $value"
}
if {[info exists ::env(COUNTS_FIGURES)]} {
    set file [open $::env(COUNTS_FIGURES) w]
    foreach {name value} $figures {
        puts $file "$name $value"
    }
    foreach unit $unit_keys {
        foreach kind $kinds {
            puts $file "unit_${unit}_$kind $count($unit,$kind)"
        }
    }
    close $file
}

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
puts $file ".. Generated by flow/pecan_tlu/cell_counts.tcl (make $target) from [file tail $database]."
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
set apart_text [expr {$level eq "pecan_tlu" ? "[thousands $apart(partitions)] partitions, " : ""}]
puts $file "Apart from the table: $apart_text[thousands $apart(srams)] SRAMs,\
            [thousands $apart(taps)] taps, [thousands $apart(fill)] fill cells and [thousands $apart(decap)] decap\
            cells. Of the [thousands $unnamed_total] unnamed cells, [thousands $by_loads] take the unit of their\
            loads, [thousands $by_drivers] that of their drivers, and [thousands $by_neither] reach no unit and\
            count with $fallback_text."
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
puts $file "Of the logic, [thousands $behind_flops(logic)] cells are inverters driven straight by a flop, and\
            [thousands $before_flops] cells drive a flop's data pin. $added_text"
if {$unit_total(layout) > 0} {
    set hold_text "Hold repair added [thousands [llength $hold_names]] cells named ``hold<N>``,\
                   [thousands $hold_masters(BUF)] of them buffers and [thousands $hold_masters(HB)] HB delay cells."
    if {$delay_elsewhere_total > 0} {
        append hold_text " The column Hold cells also counts [thousands $delay_elsewhere_total] HB delay cells under\
                           other names ([join $delay_elsewhere_text {, }])."
    }
    if {$behind_flops(buffer) > 0} {
        append hold_text " Another [thousands $behind_flops(buffer)] inverters driven straight by a flop were added by layout."
    }
    puts $file ""
    puts $file $hold_text
}
close $file
progress "wrote $table_path"
puts "counts: PASS, [thousands $grand] cells of the $level_label in $database"
