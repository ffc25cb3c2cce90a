set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# the kit's releases as its own flow names them
proc liberty_files {corner vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    set prefix $platform_dir/lib/NLDM/asap7sc7p5t
    lappend files ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc lef_files {vts} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# cells that are never used: slow low-drive cells, flops without a scan twin, latches
proc dont_use_cells {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
}

# the same list for openroad, where the scan flops and clock gates placed by the flow may be resized
proc dont_use_cells_placed {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* DFFHQN* DFFLQN*}
}
