add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9

proc straps {grid layer settings} {
  set pitch [dict get $settings pitch]
  set width [dict get $settings width]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -offset [dict get $settings offset] -spacing [expr {$pitch / 2 - $width}]
}

# rails, then M6 and M7 straps down to them, then the M8 and M9 mesh fed from the bumps
# A stack from M2 straight to M7 is blocked wherever an M6 strap lies over a rail, so the rails
# reach the M6 straps through thin M3 straps.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M3 $m3_strap
straps core M6 $m6_strap
straps core M7 $m7_strap
straps core M8 $m8_strap
straps core M9 $m9_strap

# Via arrays above M6 need a cut pitch of their own: the kit's default arrays break the V6
# spacing rule and the M8 to M9 wire rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across their M4 supply pins, joined to the M6 straps. The core grid keeps
# out of each memory's keep-out ring, but at its lower and upper edges one row less: the ring
# ends on a row edge, and a strap cut there stops short of the rail on that edge, which then
# meets straps only where no memory lies above it (final_clusters: the VSS rail at y = 152.28 um
# fed at x = 531.6, 547.8 and 596.4 um only, 2.02% of static drop). Halo values are left,
# bottom, right and top.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set strap_halo [expr {$macro_halo - $row_height}]
define_pdn_grid -name memories -macro -cells $memories -voltage_domains Core \
  -halo [list $macro_halo $strap_halo $macro_halo $strap_halo]
straps memories M5 $m5_macro_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions: their M5 supply pins meet the M6 straps that run over them
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains Core
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
