if {[file extension $::env(CHECK_DB)] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set out [open $::env(CHECK_FACTS) w]

proc box {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.3f [expr {$value / 1000.0}]}]
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    puts $out "block [$inst getName] [$master getName] [box [$inst getBBox]]"
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![$master isEndCap]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $out "cells $cells $slvt [format %.3f $cell_area] [format %.3f $macro_area]"
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $out "region [$region getName] [box $boundary]"
  }
}
# The fabric pin field lies where the fab_* pins are; its placement region is gone after global
# placement, so the pins mark it on later databases.
foreach bterm [$block getBTerms] {
  if {![string match fab_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      puts $out "fabric_pin [$bterm getName] [box $pin_box]"
    }
  }
}
puts $out "end"
close $out
