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
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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

# late arrival of the rising clock edge at a pin: {scene {clock ps}}
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene clock]} {
      dict set found $scene $clock [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# insertion and skew of each clock over its registers, by scene
proc report_clock_tree {stage} {
  global reports
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict for {scene clocks} [clock_arrivals $pin] {
      dict for {clock time} $clocks {
        dict lappend latencies "$clock $scene" $time
      }
    }
  }
  set figures {}
  set file [open $reports/${stage}_clocks.txt w]
  foreach key [lsort [dict keys $latencies]] {
    lassign $key clock scene
    set times [dict get $latencies $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %s registers %d insertion %.1f to %.1f mean %.1f skew %.1f" \
      $clock $scene [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $file $line
    puts "$stage: $line"
    dict set figures $clock $scene [list $low $high $mean]
  }
  close $file
  return $figures
}

# Each Gray pointer bit from its launching clock pin to its first synchronizer stage at the
# slow corner, and the spread between the bits of a bus.
proc report_gray_buses {stage {scene ss}} {
  global reports
  set buses {}
  foreach pin [get_pins -quiet *_gray_sync.stage1*_reg/D] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)u_(\w+_gray)_sync\.stage1\[(\d+)\]_reg/D$} $name -> prefix pointer bit]} {
      continue
    }
    set launch [get_pins -quiet "$prefix$pointer\\\[$bit\\\]_reg/CLK"]
    if {$launch eq ""} {
      error "gray: no launching register for $name"
    }
    set path [lindex [find_timing_paths -from $launch -to $pin -path_delay max -scenes $scene] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set start [dict get [clock_arrivals $launch] $scene]
    set delay [expr {$arrival - [lindex $start 1]}]
    dict lappend buses $prefix$pointer $delay
  }
  set file [open $reports/${stage}_gray.txt w]
  dict for {bus delays} $buses {
    set line [format "%s bits %d delay %.1f to %.1f spread %.1f" $bus [llength $delays] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
      [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]]
    puts $file $line
    puts "$stage: $line"
  }
  close $file
}
