# Read limit ECO picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Leave the supply straps and the signal wires out, so that cells and macros show
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Find the middle of each cell that the ECO added
set listing [open $::env(PICTURE_CELLS)]
set centres {}
foreach line [split [read $listing] \n] {
    set name [lindex [split $line " "] 0]
    if {$name eq ""} {
        continue
    }
    set box [[$block findInst $name] getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
close $listing
puts "picture: [llength $centres] added cells"

# Draw an area and write a circle around each added cell in it, in the picture's pixels
proc draw {area width image markers centres radius} {
    lassign $area x0 y0 x1 y1
    save_image -width $width -area $area $image
    set scale [expr {$width / ($x1 - $x0)}]
    set height [expr {round(($y1 - $y0) * $scale)}]
    set file [open $markers w]
    foreach centre $centres {
        lassign $centre x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set column [expr {round(($x - $x0) * $scale)}]
        set row [expr {round($height - ($y - $y0) * $scale)}]
        puts $file "circle $column,$row [expr {$column + $radius}],$row"
    }
    close $file
}

# Draw the whole die, and the core cluster around the middle of the added cells
set die [$block getDieArea]
set whole [list 0.0 0.0 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
draw $whole $::env(PICTURE_WIDTH) $::env(PICTURE_PNG) $::env(PICTURE_PNG).markers $centres 12
set xs [lsort -real [lmap centre $centres {lindex $centre 0}]]
set ys [lsort -real [lmap centre $centres {lindex $centre 1}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set close [list [expr {$middle_x - 40}] [expr {$middle_y - 20}] [expr {$middle_x + 40}] [expr {$middle_y + 20}]]
draw $close $::env(PICTURE_WIDTH) $::env(PICTURE_ZOOM_PNG) $::env(PICTURE_ZOOM_PNG).markers $centres 10
puts "picture: close view of $close um"
