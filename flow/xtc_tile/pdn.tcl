# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the supply pins, which the top reaches from M6 above.
# The M4 straps are added after the grid is built, in straps.tcl.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# The M5 straps are wide because the top feeds each of them from its M8
# crossings only, and a narrow strap between two crossings took most of the
# top's share of IR drop.
add_pdn_stripe -grid tile -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 1.35

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
