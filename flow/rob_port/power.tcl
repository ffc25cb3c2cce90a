add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M5

# rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps lie between M3 straps: pdngen drops an M5 strap that runs over an M3 strap of
# its own net.
set m3_pitch [dict get $m3_strap pitch]
add_pdn_stripe -grid core -layer M3 -width [dict get $m3_strap width] -pitch $m3_pitch \
  -offset [dict get $m3_strap offset] -spacing [expr {$m3_pitch / 2 - [dict get $m3_strap width]}]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -pitch [dict get $m5_strap pitch] \
  -offset [dict get $m5_strap offset] -spacing [expr {$m3_pitch / 2 - [dict get $m5_strap width]}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

