# SRAM clock pins off the tree

# Take the SRAMs' clock pins off core_clk before the tree is built
# The tree builder would put them on a macro tree with the partitions, clocked apart from the registers that
# feed them. cts_repair.tcl hangs them on the register tree instead.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram7_64x256 fakeregfile_64x64}} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            error "cts: [$inst getName]/[[$pin getMTerm] getName] is not on core_clk"
        }
        $pin disconnect
        lappend ::sram_clock_pins $pin
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off core_clk"
