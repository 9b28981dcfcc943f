# Quadrant power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs at half the M6 pitch, since straps that stop at a bank keep-out left rails 5 um from the next strap,
# where the drop reached 0.65% against the partition's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the banks on M5 over their M4 supply pins
set bank_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_names [[$inst getMaster] getName]
    }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [lsort -unique $bank_names] -halo {1.0 1.0 1.0 1.0}
# The banks draw 48 of the partition's 57 mW, and at the core's 2.7 um pitch their straps left a drop of 0.497%
# against the 0.5% share. Half that pitch takes every second M5 track pair over a bank from the signals. Straps of
# 0.216 um at the core's pitch drop about as little, but their vias to the banks' M4 pins leave M4 shapes of twice
# the minimum width, which the kit's deck bars (M4.W.3).
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
