# Bank clock pins off the tree

# Take the banks' clock pins off core_clk, so that the tree builder does not give them a macro tree of their own
# Their latency would then differ from the registers' by up to the insertion delay; cts_repair.tcl hangs them
# back on the register tree.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        error "cts: [$inst getName] clock pin is not on core_clk"
    }
    $pin disconnect
    lappend ::bank_clock_pins $pin
}
puts "cts: [llength $::bank_clock_pins] bank clock pins taken off core_clk"
