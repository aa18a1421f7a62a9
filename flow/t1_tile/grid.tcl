# Tile supply grid, pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
    -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins are M4 bars across their whole width; the M5 straps that cross them
# take them down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
