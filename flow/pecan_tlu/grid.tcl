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

# Lay M9 every 5.4 um a rail, the two rails 2.7 um apart
# The mesh between the bump pads sets most of the top's drop, and halving the M9 pitch took it from 2.4% to
# 1.9%. The offset centres the straps at 3.792 um (VSS) and 6.492 um (VDD) plus multiples of 5.4 um. Twice
# either centre equals the sum of the west partitions' right edge and the east partitions' left edge
# (157.704 + 244.080 um) modulo the pitch, so the straps cross the MY and R0 copies at the same partition x.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.712
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the via stacks inside the deck's rules
# Two columns of cuts keep the spine stacks' M7 pads off an even multiple of M7's minimum width (M7.W.3). With
# cuts as wide as the M8 straps, the stacks' M6 pads were 1.6 um high, and pdngen's arrays put V6 cuts 34 nm
# apart: sign-off's DRC counted 525 M6 width and 36,435 V6 spacing markers.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 6 -max_columns 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 supply pins to the M9 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tlu_quadrant -halo {0 0 0 0}
# Stack each partition site up to the M9 strap above it
# The partition's M6 pins stand only under the M9 straps, so every pin gets one stack. One column of the wide
# M6-M7 cuts keeps them 45 nm apart (V6.S) and the stack's M7 pad narrow enough for the read wires beside it.
add_pdn_connect -grid partitions -layers {M6 M9} -max_columns 1 -cut_pitch {0.08 0.08}

# Strap the SRAMs on M5 over their M4 supply pins
# The reorder slices were the worst points of both rails (18 mV of VDD, 36 mV of VSS) with 0.12 um straps, which
# carry each slice's current up to 5 um to the M8 crossings, so the straps are 0.312 um wide.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 6 -cut_pitch {0.08 0.08}
