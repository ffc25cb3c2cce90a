# a ring of hard placement blockages as wide as the flow's halo around every partition and
# memory, soft around u_port2, partial around u_port3, and cut in two on the west of u_port4
read_db $::env(CASE_IN)
namespace eval flow {
  source flow/common/platform.tcl
  source flow/lubina_rob/settings.tcl
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron].0
set halo $flow::macro_halo
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getHalo] ne "NULL"} {
    $inst setHalo 0 0 0 0 0
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $unit}}] x0 y0 x1 y1
  set regions [list [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] \
    [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
    [list $x0 [expr {$y0 - $halo}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
  if {[$inst getName] eq "u_port4"} {
    set middle [expr {($y0 + $y1) / 2}]
    lset regions 0 [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 $middle]
    lappend regions [list [expr {$x0 - $halo}] $middle $x0 [expr {$y1 + $halo}]]
  }
  foreach region $regions {
    switch -- [$inst getName] {
      u_port2 {
        create_blockage -region $region -soft
      }
      u_port3 {
        create_blockage -region $region -max_density 50
      }
      default {
        create_blockage -region $region
      }
    }
  }
}
write_db $::env(CASE_OUT)
