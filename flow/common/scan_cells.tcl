# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Replace each flop by the scan flop of the same size and threshold, keeping name, nets, place and group
# The scan flop has the same QN output, so the register keeps its polarity.
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    $scan setLocation $x $y
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr count
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan: $master [$inst getName] has no scan twin"
    }
}
puts "scan: $count flops replaced by scan flops"
