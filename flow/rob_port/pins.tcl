source constraints/pin_order.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

# nearest track of a pin layer along one axis
proc track_position {layer axis position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set index [expr {max(0, min($count - 1, round(($position * 1000 - $origin) / double($step))))}]
  return [expr {($origin + $index * $step) / 1000.0}]
}

# Pins of a group are spread evenly over its span, each on the nearest track.
foreach edge {south north west east} {
  set along [expr {$edge in {south north} ? $width : $height}]
  set layer [expr {$edge in {south north} ? $pin_layer(vertical) : $pin_layer(horizontal)}]
  set size [expr {$edge in {south north} ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
  set taken {}
  foreach group $pin_edge($edge) {
    lassign $pin_span($group) start end
    set pins $pin_group($group)
    set slot [expr {($end - $start) * $along / [llength $pins]}]
    set i 0
    foreach pin $pins {
      set offset [expr {$start * $along + ($i + 0.5) * $slot}]
      switch $edge {
        south { set location [list [track_position $layer x $offset] 0] }
        north { set location [list [track_position $layer x $offset] $height] }
        west { set location [list 0 [track_position $layer y [expr {$height - $offset}]]] }
        east { set location [list $width [track_position $layer y [expr {$height - $offset}]]] }
      }
      if {$location in $taken} {
        error "pins: $pin lands on a taken track at $location"
      }
      lappend taken $location
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr i
    }
  }
}

# every signal pin comes from the order
set ordered [concat {*}[lmap group [array names pin_group] {set pin_group($group)}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $ordered} {
    error "pins: [$bterm getName] is in no group of the pin order"
  }
}
