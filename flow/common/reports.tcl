proc scene_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc scene_tns {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# figures of a stage for the run table, and its worst path
proc report_stage {stage} {
  global reports
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cells 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }

  set figures [dict create \
    cells $cells \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100 * ($area + $tap_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    setup_wns_ss_ps [format %.1f [scene_slack ss max]] \
    setup_tns_ss_ps [format %.1f [scene_tns ss max]] \
    hold_wns_ff_ps [format %.1f [scene_slack ff min]]]
  set file [open $reports/$stage.txt w]
  dict for {name value} $figures {
    puts $file "$name $value"
    puts "$stage: $name $value"
  }
  close $file

  report_checks -path_delay max -scenes ss -fields {fanout input_pin} -digits 1 > $reports/${stage}_setup_ss.txt
  report_checks -path_delay min -scenes ff -digits 1 > $reports/${stage}_hold_ff.txt
  return $figures
}
