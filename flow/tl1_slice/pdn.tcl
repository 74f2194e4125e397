# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
# The M5 straps run on over the macros and take their M4 supply pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pin_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Over the macros only M5 and M6 are left for signals, and M6 carries the
# lane data between the channels, so M6 straps stand 10.8 um apart on the
# whole slice. A macro grid holds M5 alone: with an M6 of its own it would
# be an island, cut from the core's M6. The macros draw their current from
# the middle of their M4 pins, so a strap pair stands astride each macro's
# centre line, and the check macros, which draw the most for their size,
# get wide straps every 1.08 um.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {0 0 0 0}
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.269
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

define_pdn_grid -name check_macros -voltage_domains CORE -macro -cells {fakeram7_64x21} -halo {0 0 0 0}
add_pdn_stripe -grid check_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 2.563
add_pdn_connect -grid check_macros -layers {M4 M5}
add_pdn_connect -grid check_macros -layers {M5 M6}

pdngen
