# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal5 carries the block pins, so the top can feed every Metal5 strap along its length. Most of the drop is
# then in the Metal1 rails between Metal4 straps. With the default switching activity (about 0.2 W), the worst
# drop at the typical corner was 3.2% at a Metal4 pitch of 50.4 um and 0.63% at 25.2 um, against 1.5% allowed.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 2.0 -pitch 25.2 -offset 12.6
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
