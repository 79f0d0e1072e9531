# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Budget 21 mV a rail (3% of 0.7 V). Over the multiplier arrays we take 2.6 uA/um2 (about 27 mW
# of logic on 15,000 um2), and the package lands on each M7 strap every 40 um. With J the current
# density, p the pitch of one rail's straps, r the strap resistance per um and L the span between
# two feeds, the worst drop of a strap is J * p * r * L^2 / 8:
#   M7 0.544 um at 28.8 um (0.40 ohm/sq, 0.74 ohm/um), L = 40 um:    11.1 mV
#   M6 0.288 um at 10.8 um (0.38 ohm/sq, 1.32 ohm/um), L = 28.8 um:   3.8 mV
#   M5 0.120 um at 5.4 um (0.46 ohm/sq, 3.86 ohm/um), L = 10.8 um:    0.8 mV
#   M1 and M2 rails, 0.54 um apart, L = 5.4 um:                        0.1 mV
# That is 16 mV, with the vias and the macros' own grid in the rest. The next narrower M7 width
# (0.416 um) gives 14.5 mV on M7 alone, so 0.544 um is the narrowest that fits. Widths are from
# the M6 and M7 width table, odd multiples of the 0.032 um minimum as the deck requires.

# CORE GRID
# Pins on M7, where the package lands. Each rail's straps share one pitch, so VDD and VSS
# interleave at half of it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 13.856 -pitch 28.8 -offset 7.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the deck wants 45 nm (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# The M5 straps cross every macro (which blocks only M1 to M4) and drop onto its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
