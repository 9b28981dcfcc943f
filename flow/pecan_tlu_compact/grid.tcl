# Compact top-level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build release 1.4's grid: rails on M1 and M2, 0.216 um straps on M5, mesh on M8 and M9
# M6 is left out of the top's grid, because the partitions cut it into pieces that the grid cannot close.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Lay M9 every 5.4 um a rail, the two rails 2.7 um apart
# The offset centres the straps at 3.312 um (VSS) and 6.012 um (VDD) plus multiples of 5.4 um, which lie over the
# partitions' supply sites in the MY copies at x = 6.024 um and the R0 copies at x = 168.0 um alike.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.232
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the via stacks inside the deck's rules
# Two columns of cuts keep the stacks' M7 pads off an even multiple of M7's minimum width (M7.W.3), and the cut
# pitches keep V6 and V8 cuts at their spacing.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 6 -max_columns 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stack each partition supply site up to the M9 strap above it
# One column of the wide M6-M7 cuts keeps them 45 nm apart (V6.S) and the stack's M7 pad narrow enough for the
# read and fill wires beside it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tlu_quadrant -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M9} -max_columns 1 -cut_pitch {0.08 0.08}

# Strap the SRAMs on M5 over their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 6 -cut_pitch {0.08 0.08}
