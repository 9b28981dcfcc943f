# Top abstract with supply pins

set supply_layer $::env(ABSTRACT_SUPPLY_LAYER)
set lef $::env(ABSTRACT_LEF)

# Load the finished top
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $supply_layer]
if {$layer eq "NULL"} {
    error "abstract: no layer $supply_layer in the technology"
}
set unit [$block getDbUnitsPerMicron]

# Make a terminal for each supply net from its wiring on the supply layer
# The flow's database has no supply terminals, and this session never writes it back, so the pins exist in the
# abstract only. The shapes are found by net and layer, so a changed grid needs no change here.
foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $use} {
        error "abstract: no $use net $name"
    }
    if {[$block findBTerm $name] ne "NULL"} {
        error "abstract: the database already has a terminal $name"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $use
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set shapes 0
    set area 0.0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
                continue
            }
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr shapes
            set area [expr {$area + double([$box getDX]) * [$box getDY] / $unit / $unit}]
        }
    }
    if {!$shapes} {
        error "abstract: net $name has no wiring on $supply_layer"
    }
    puts [format "abstract: %s pin of %d shapes on %s, %.1f um2" $name $shapes $supply_layer $area]
}

# Write the abstract with every layer in use blocked over the outline
write_abstract_lef -bloat_occupied_layers $lef.full

# Open the supply layer again
# The blockage on the supply layer would cover the supply pins, which the chip's bumps must reach.
set input [open $lef.full]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $lef w]
set in_obs 0
set skipping 0
set opened 0
set obstructed {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$in_obs} {
        if {[lindex $words 0] eq "LAYER"} {
            set skipping [expr {[lindex $words 1] eq $supply_layer}]
            if {$skipping} {
                incr opened
                continue
            }
            lappend obstructed [lindex $words 1]
        } elseif {[lindex $words 0] eq "END"} {
            set in_obs 0
            set skipping 0
        } elseif {$skipping} {
            if {[lindex $words 0] ne "RECT"} {
                error "abstract: unexpected line in the $supply_layer blockage: $line"
            }
            continue
        }
    } elseif {[lindex $words 0] eq "OBS"} {
        set in_obs 1
    }
    puts $output $line
}
close $output
file delete $lef.full
if {$opened != 1} {
    error "abstract: expected one $supply_layer blockage, found $opened"
}
puts "abstract: obstructions on [join $obstructed {, }], $supply_layer open for the supply pins"
puts "abstract: wrote $lef"
