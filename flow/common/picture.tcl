# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply straps out of the picture, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
if {![info exists ::env(PICTURE_SPARES)]} {
    save_image -width $width $::env(PICTURE_PNG)
    exit
}

# Leave the signal wires out too, so that the islands show among the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Draw the die alone, and write a circle around each island of spares, in pixels of a copy PICTURE_MARK_WIDTH wide
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $die_width $die_height] -width $width $::env(PICTURE_PNG)
set scale [expr {$::env(PICTURE_MARK_WIDTH) / $die_width}]
set islands {}
set listing [open $::env(PICTURE_SPARES)]
foreach line [split [read $listing] \n] {
    lassign [split $line \t] name master x y orient island
    if {$island ne ""} {
        dict lappend islands $island [list $x $y]
    }
}
close $listing
set markers [open $::env(PICTURE_PNG).markers w]
dict for {island places} $islands {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set column [expr {round($x * $scale)}]
    set row [expr {round(($die_height - $y) * $scale)}]
    puts $markers "circle $column,$row [expr {$column + $::env(PICTURE_MARK_RADIUS)}],$row"
}
close $markers
puts "picture: [dict size $islands] islands marked"
