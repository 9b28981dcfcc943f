# Netlist for functional comparison

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Remove the scan outputs
# The RTL ties them to 0 and layout connects them to the chains, so they are left out of a functional comparison.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    error "netlist: removed $removed scan outputs, expected 8"
}

# Write the logic without taps and fill
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "netlist: wrote $::env(NETLIST_VERILOG) without $removed scan outputs and the cells $physical"
