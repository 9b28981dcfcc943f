# Database with stray cells

read_db $::env(STRAY_DB)
set block [ord::get_db_block]

# Add each cell unplaced and unconnected
foreach {name master_name} $::env(STRAY_CELLS) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts "stray: no master $master_name"
        exit 1
    }
    odb::dbInst_create $block $master $name
    puts "stray: added $name ($master_name)"
}

write_db $::env(STRAY_OUTPUT)
puts "stray: wrote $::env(STRAY_OUTPUT)"
