read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_FACTS) w]
set clock_ports $::env(CHECK_CLOCKS)

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
puts $out "die [box $die]"
puts $out "core [box [$block getCoreArea]]"

# flow settings, which build on the platform's helpers
namespace eval flow {
  source [file join [file dirname $::env(CHECK_SETTINGS)] .. common platform.tcl]
  source $::env(CHECK_SETTINGS)
}
foreach name {utilization signal_layers clock_layers scan_chains macro_halo} {
  if {[info exists flow::$name]} {
    puts $out "setting $name [join [set flow::$name]]"
  }
}
set tech [ord::get_db_tech]
foreach side {Min Max} {
  set level [$block get${side}RoutingLayer]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level && $level > 0} {
      puts $out "routing [string tolower $side] [$layer getName]"
    }
  }
}

# cell area by kind
set cells 0
set slvt 0
set cell_area 0
set physical_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isEndCap]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $out "cells $cells slvt $slvt"
puts $out "area cells [um [um $cell_area]] physical [um [um $physical_area]] macros [um [um $macro_area]]"

# pins and supplies
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        puts $out "supply_pin [$bterm getName] $layer"
        continue
      }
      set edge inside
      if {[$shape yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$shape yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$shape xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$shape xMax] >= [$die xMax]} {
        set edge east
      }
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      puts $out "pin [$bterm getName] $edge $x $y $layer [$bpin getPlacementStatus]"
    }
  }
  if {$kind ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    puts $out "pin [$bterm getName] none 0 0 none NONE"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  puts $out "supply [$net getName] [lsort -unique $layers]"
}

# pin order
namespace eval order {
  source $::env(CHECK_PIN_ORDER)
}
foreach {edge groups} [array get order::pin_edge] {
  foreach group $groups {
    puts $out "group $group $edge [join $order::pin_group($group)]"
  }
}

# macros: the keep-out that the flow's halo setting asks for on each side, as the instance's
# halo, a hard placement blockage or the core's edge; cells inside that ring; the pin edge;
# and the centre of the cells on its pins
set cell_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cell_boxes [$inst getBBox]
  }
}

# A partial blockage (a maximum density below 100%) still admits cells, so only full ones
# count. Routing obstructions keep no cell out.
set hard {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density <= 0 || $density >= 100)} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]

# whether the boxes cover the part of the strip inside the core, together
proc covered {strip boxes} {
  global core
  lassign $strip x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return 1
  }
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set near {}
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      lappend near $box
      lappend xs [expr {max($x0, $left)}] [expr {min($x1, $right)}]
      lappend ys [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set found 0
      foreach box $near {
        lassign $box left bottom right top
        if {$left <= $xa && $xb <= $right && $bottom <= $ya && $yb <= $top} {
          set found 1
          break
        }
      }
      if {!$found} {
        return 0
      }
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  # the flow keeps the same halo of rows around the partitions and the memories
  set wanted [expr {int(round(1000 * $flow::macro_halo))}]
  lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] x0 y0 x1 y1
  set strips [list [list [expr {$x0 - $wanted}] $y0 $x0 $y1] [list $x0 [expr {$y0 - $wanted}] $x1 $y0] \
    [list $x1 $y0 [expr {$x1 + $wanted}] $y1] [list $x0 $y1 $x1 [expr {$y1 + $wanted}]]]

  # The halo is kept in the master's frame, so a mirrored memory has its west and east sides
  # swapped. The transformed halo gives the sides as placed. A soft halo only steers global
  # placement.
  set boxes $hard
  if {[$inst getHalo] ne "NULL" && ![[$inst getHalo] isSoft]} {
    set halo [$inst getTransformedHalo]
    lappend boxes [list [expr {$x0 - [$halo xMin]}] $y0 $x0 $y1] [list $x0 [expr {$y0 - [$halo yMin]}] $x1 $y0] \
      [list $x1 $y0 [expr {$x1 + [$halo xMax]}] $y1] [list $x0 $y1 $x1 [expr {$y1 + [$halo yMax]}]]
  }
  set keepout [lmap strip $strips {covered $strip $boxes}]
  set ring [odb::Rect]
  $ring init [expr {$x0 - $wanted}] [expr {$y0 - $wanted}] [expr {$x1 + $wanted}] [expr {$y1 + $wanted}]
  set inside 0
  foreach cell $cell_boxes {
    incr inside [overlaps $cell $ring]
  }
  set edges [dict create west 0 east 0 south 0 north 0]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [dict create west [expr {[$pin xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$pin yMax]}]]
    dict incr edges [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lassign [$cell getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
  }
  set pin_edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
  set centre [expr {$loads ? "[um [expr {$sum_x / $loads}]] [um [expr {$sum_y / $loads}]]" : "none none"}]
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box $outline] [um $wanted] $keepout $inside $pin_edge $centre"
}

# The clock port behind a pin, through buffers, gates and muxes; scan_clk is not among the
# ports, so the scan side of a clock mux drops out.
proc clock_roots {net} {
  global clock_ports roots_of
  if {[info exists roots_of($net)]} {
    return $roots_of($net)
  }
  set roots_of($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[clock_roots [$input getNet]]
      }
    }
  }
  set roots_of($net) [lsort -unique $found]
  return $roots_of($net)
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The scan inputs and scan outputs that a net reaches. Port buffers, hold buffers and the
# repair's buffers sit on the links after placement, so buffers and inverters are passed.
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
        lappend found [list input $iterm]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
        lappend found [list input $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# chains from each scan_in port to its scan_out port, with a partition's chain as one link
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set position 0
  set end none
  set passed [dict create]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      set end fork
      break
    }
    if {![llength $loads]} {
      break
    }
    lassign [lindex $loads 0] kind next
    if {$kind eq "port"} {
      set end [$next getName]
      break
    }
    set inst [$next getInst]
    if {[dict exists $passed $inst]} {
      set end loop
      break
    }
    dict set passed $inst 1
    if {[[$inst getMaster] isBlock]} {
      regexp {^scan_in\[(\d+)\]$} [[$next getMTerm] getName] -> inner
      puts $out "link $index $position [$inst getName]/$inner block"
      set output [$inst findITerm "scan_out\[$inner\]"]
    } else {
      set roots [clock_roots [[$inst findITerm CLK] getNet]]
      puts $out "link $index $position [$inst getName] [expr {[llength $roots] ? [join $roots ,] : {none}}]"
      dict set on_chain [$inst getName] 1
      set output [$inst findITerm QN]
      if {$output eq "NULL"} {
        set output [$inst findITerm Q]
      }
    }
    incr position
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  puts $out "chain $index $position $end"
}
foreach inst [$block getInsts] {
  if {[sequential $inst] && ![dict exists $on_chain [$inst getName]]} {
    puts $out "unchained [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $out "end"
close $out
