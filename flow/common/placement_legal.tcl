# Placement legality of a finished database

read_db $::env(LEGAL_DB)
set block [ord::get_db_block]

# Move one cell onto its neighbour for the check's bad input
if {[info exists ::env(LEGAL_OVERLAP)] && $::env(LEGAL_OVERLAP) ne ""} {
    lassign $::env(LEGAL_OVERLAP) moved target
    set moved_inst [$block findInst $moved]
    set target_inst [$block findInst $target]
    if {$moved_inst eq "NULL" || $target_inst eq "NULL"} {
        error "legal: no cell $moved or $target"
    }
    $moved_inst setLocation {*}[$target_inst getLocation]
    puts "legal: $moved moved onto $target"
}

# Check every cell against rows, sites and its neighbours
set rows [llength [$block getRows]]
set cells [llength [$block getInsts]]
puts "legal: $cells cells on $rows rows of $::env(LEGAL_DB)"
if {[catch {check_placement -verbose} why]} {
    puts "legal: FAIL ($why)"
    exit 1
}
puts "legal: PASS"
