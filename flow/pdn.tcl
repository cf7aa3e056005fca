# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh that holds the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put an M7 strap pair over every M5 pair, so that a macro's supply current rises straight from the M5 strap
# that crosses it. At 10.8 um the byte FIFOs' current ran up to 4 um along M6 to the nearest M7 strap, through
# two-cut V5 arrays, and the east byte FIFOs dropped 2.94% of the supply.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 0.3

# Keep the top mesh at 10.8 um, so that a strap pair crosses the byte FIFOs against the east edge. At 21.6 um they
# lay beyond the last M9 strap and dropped 4% of the supply.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Vias between the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 46 nm apart, since the via arrays that pdngen picks put them at 34 nm and break V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Space the V8 cuts too, which the GDS check of the kit's default array rejects.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the M4 supply pins of each macro from the M5 straps that cross it
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
