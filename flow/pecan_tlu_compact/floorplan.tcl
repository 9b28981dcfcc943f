# Compact top-level floorplan

set here [file dirname [info script]]
source $here/macros.tcl
source $here/pins.tcl
source $here/regions.tcl
source $here/blockages.tcl
