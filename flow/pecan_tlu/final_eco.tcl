# Routed top: final edits

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the grid analysis stops on the straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rebuild the supply grid with the routed layout's via stacks
# Only the stacks change: the straps, rails and pins come out as the floorplan built them.
set ::final_stacks 1
source [file join [file dirname [info script]] grid.tcl]
pdngen -ripup
pdngen
unset ::final_stacks

# Walk the clock tree from a partition's clock pin up to the root
proc clock_ancestors {iterm} {
    set cells {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    return $cells
}

# Find the tree cells that clock only the lower partitions
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set lower {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlu_quadrant"} {
        continue
    }
    set cells [clock_ancestors [$inst findITerm core_clk]]
    if {[[$inst getBBox] yMax] < $middle} {
        lappend lower $cells
    } else {
        lappend upper {*}$cells
    }
}
if {[llength $lower] != 2} {
    error "final: found [llength $lower] lower partitions, expected 2"
}
set branch {}
foreach cell [lindex $lower 0] {
    if {$cell in [lindex $lower 1] && $cell ni $upper} {
        lappend branch $cell
    }
}

# Swap the topmost RVT cell of that branch to LVT, in place
# The tree builder fed the lower pair through a BUFx4 where the upper pair has a BUFx24, so the lower partitions'
# registers were clocked 12 ps after the upper ones at SS, and skew across both levels reached 104 ps. The LVT twin
# has the same footprint and pins, so no wire changes; it brings the lower pair 7 ps ahead of the upper one.
set swapped ""
foreach cell [lreverse $branch] {
    set name [[$cell getMaster] getName]
    if {[string match *_ASAP7_75t_R $name]} {
        set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]]
        if {$twin eq "NULL" || ![$cell swapMaster $twin]} {
            error "final: no LVT twin of $name for [$cell getName]"
        }
        set swapped [$cell getName]
        puts "final: [$cell getName] from $name to [$twin getName]"
        break
    }
}
if {$swapped eq ""} {
    error "final: no RVT cell on the lower partitions' clock branch"
}
