# groups of at most size sinks within span (half the perimeter of their box), by halving
proc compact_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set groups {}
  foreach half [sink_groups $sinks 2] {
    lappend groups {*}[compact_groups $half $size $span]
  }
  return $groups
}

# sinks split into compact groups by halving along the wider side
proc sink_groups {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $parts)}]
  return [concat [sink_groups [lrange $sorted 0 $cut-1] $first] \
    [sink_groups [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

