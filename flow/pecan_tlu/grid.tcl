# Top-level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid: rails on M1 and M2, straps on M5, mesh on M8 and M9
# M6 is left out of the top's grid: the partitions cut it into channels that the grid could not close.
# The spine's logic and reorder slices dropped 14 to 18 mV of VDD (2.6%) with 0.12 um M5 straps, so the M5
# straps are 0.216 um wide, the next width that the kit allows. M8 every 5.4 um instead of 10.8 um put a via
# stack through M6 and M7 every 5.4 um in the channel and the spine, and global-route overflow rose from 124 to
# 389 tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Choose the via stacks of the floorplan or of the routed layout
# The final stage builds the grid again on the routed layout with narrower stacks, which meet the deck: the
# floorplan's three columns of cuts make the spine stacks' M7 pads 0.192 um wide, an even multiple of M7's minimum
# width (M7.W.3), and its two wide M6-M7 cuts over the partitions stand 34 nm apart (V6.S). Placement and routing
# run against the wider stacks, so the narrower ones fit the routed wires. Two wide cuts 45 nm apart made the
# partition stacks' M7 pads 18 nm wider than the routed wires allowed, so those stacks keep one column.
if {[info exists ::final_stacks] && $::final_stacks} {
    set spine_stack {-max_rows 6 -max_columns 2 -cut_pitch {0.08 0.08}}
    set partition_stack {-max_columns 1 -cut_pitch {0.08 0.08}}
} else {
    set spine_stack {-max_rows 6 -cut_pitch {0.08 0.08}}
    set partition_stack {-max_columns 2 -cut_pitch {0.08 0.08}}
}

# Keep the via stacks' M6 pads under the 0.64 um width limit and their V6 cuts 45 nm apart
# With cuts as wide as the M8 straps, the stacks' M6 pads were 1.6 um high, and pdngen's arrays put V6 cuts
# 34 nm apart: sign-off's DRC counted 525 M6 width and 36,435 V6 spacing markers.
add_pdn_connect -grid core -layers {M5 M8} {*}$spine_stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 supply pins to the M9 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tlu_quadrant -halo {0 0 0 0}
# Keep the stacks' M7 pads under the 0.64 um width limit: two columns of the wide M6-M7 cuts at most
add_pdn_connect -grid partitions -layers {M6 M9} {*}$partition_stack

# Strap the SRAMs on M5 over their M4 supply pins
# The reorder slices were the worst points of both rails (18 mV of VDD, 36 mV of VSS) with 0.12 um straps, which
# carry each slice's current up to 5 um to the M8 crossings, so the straps are 0.312 um wide.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 6 -cut_pitch {0.08 0.08}
