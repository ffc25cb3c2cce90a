# the flow's halo on every partition and memory, but none on u_port5, and none on the west side
# of the master of the mirrored bank u_store.slices[0].u_bank_high, which lies east as placed
read_db $::env(CASE_IN)
namespace eval flow {
  source flow/common/platform.tcl
  source flow/lubina_rob/settings.tcl
}
set block [ord::get_db_block]
set halo [expr {int(round($flow::macro_halo * [$block getDbUnitsPerMicron]))}]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -- [$inst getName] {
    u_port5 {
      if {[$inst getHalo] ne "NULL"} {
        $inst setHalo 0 0 0 0 0
      }
    }
    {u_store.slices\[0\].u_bank_high.u_macro} {
      $inst setHalo 0 $halo $halo $halo 0
    }
    default {
      $inst setHalo $halo $halo $halo $halo 0
    }
  }
}
write_db $::env(CASE_OUT)
