# procedures of the top's ECO rounds

# A net that bears an instance's name takes that instance's pins for its nodes when the
# parasitics are read back (STA-1652), so such nets are renamed before an extraction, as the
# final stage renames them. Returns the number renamed.
proc rename_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

# Nets whose wires cross boxes, for the routing retries around markers.
#
# eco_nets_over_boxes returns the nets, other than those keyed in skip (a dict by name), with a
# wire segment on one of the layers or a via whose bottom layer is one of them (M1 for V1, and so
# on) within one of the boxes, in database units. The boxes are sorted into bins of bin_um
# first, and only a net whose pins' box, widened by reach_um for its detours, meets a bin with a
# box is read shape by shape.
proc eco_nets_over_boxes {block boxes skip layers {bin_um 5} {reach_um 5}} {
  set unit [$block getDbUnitsPerMicron]
  set bin [expr {int($bin_um * $unit)}]
  set reach [expr {int($reach_um * $unit)}]
  set bottoms {}
  set metals {}
  foreach layer $layers {
    if {[regexp {^V(\d+)$} $layer -> index]} {
      lappend bottoms "M$index"
    } else {
      lappend metals $layer
    }
  }

  set binned {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend binned "$bx $by" $box
      }
    }
  }
  set boxes $binned

  set found {}
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set terms [$net getTermBBox]
    set near 0
    for {set bx [expr {([$terms xMin] - $reach) / $bin}]} {!$near && $bx <= ([$terms xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$terms yMin] - $reach) / $bin}]} {$by <= ([$terms yMax] + $reach) / $bin} {incr by} {
        if {[dict exists $boxes "$bx $by"]} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      continue
    }
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes getNextPath $path]} {
      while {!$hit && [$shapes getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $bottoms} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni $metals} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {!$hit && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$hit && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $boxes "$bx $by"]} {
              continue
            }
            foreach box [dict get $boxes "$bx $by"] {
              lassign $box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Register clock pins whose edge is slower than limit_ps at the loaded corners, by clock net.
# Each net's slow pins get a clock buffer of their own at their centroid, with a net marked as a
# clock net; returns the new buffers' instances.
#
# A partition's clock pins count among them, since its timing model makes it a register. Its
# scan_clk pin shares the core_clk pin's net, so it moves onto the new net too, but it is left
# out of the centroid, and a partition's pins get the large cell. On final_scan_clock both pins
# counted in the centroid: each partition's buffer stood some 60 um from its core_clk pin, and
# that pin's edge went from 92 to 215 ps and its arrival from 436 to 564 ps at SS (u_port1).
proc buffer_slow_clock_pins {block limit_ps small_cell large_cell} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit_ps} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set made {}
  set index 0
  dict for {name pins} $slow {
    set x 0.0
    set y 0.0
    set placed 0
    set loads {}
    set partition_pins 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set is_partition [expr {[[$inst getMaster] getName] eq $::partition}]
      if {$is_partition && [get_property $pin lib_pin_name] eq "scan_clk"} {
        continue
      }
      lappend loads $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr placed
      # a partition's scan_clk pin stays on its core_clk pin's net
      if {$is_partition} {
        lappend loads [get_pins [$inst getName]/scan_clk]
        incr partition_pins
      }
    }
    if {$placed == 0} {
      continue
    }
    set count [llength $pins]
    set location [list [expr {$x / $placed / $unit}] [expr {$y / $placed / $unit}]]
    set cell [expr {$placed <= 4 && !$partition_pins ? $small_cell : $large_cell}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    puts "clock slew: $name, $count register clock pins up to [format %.1f $worst] ps, buffered by $cell at $location"
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $loads -location $location \
      -buffer_name clock_slew_${index}_ -net_name clock_slew_net_${index}_
    incr index
  }
  foreach inst [$block getInsts] {
    if {[string match clock_slew_* [$inst getName]] && [$inst getName] ni [lmap i $made {$i getName}]} {
      lappend made $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  return $made
}

# Cells by name, with their masters, places and placement status, before an ECO's repair.
proc eco_cells_before {block} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $before
}

# The repair sequence of both rounds, on the parasitics in the session. Slew and capacitance
# first, then hold, then setup on what hold left. New and resized cells take parasitics from
# placement estimates until they are routed (EST-0027). Taking buffers out crashed the setup
# repair on the extracted parasitics (signal 11 in the estimate of slews after a removal), so it
# only sizes, swaps and adds. A hold buffer can land on a long net: on final_local_roots
# hold19298 drove 30.1 fF at 704 ps against 23.0 fF and 320 ps, so slew and capacitance are
# repaired once more, and hold after it.
proc eco_repair {hold_cells hold_margin repair_tns} {
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells $hold_cells]
  repair_timing -setup -repair_tns $repair_tns -skip_buffer_removal -verbose
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells $hold_cells]
}

# Legalizes only new and resized cells: the rest are locked around the detailed placement and
# get their status back after it. Returns the cells that are new, resized or moved.
proc eco_legalize {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
    }
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return [lsort -unique $changed]
}

# Signal nets on the cells, keyed by name.
proc eco_nets_on_cells {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Markers of a detailed router's report: one {nets box layer} a marker, the nets by name and
# the box in microns. A line that is none of the report's three kinds stops the stage.
proc drc_markers {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source $sources {expr {[regexp {^net:(.+)$} $source -> name] ? $name : [continue]}}]
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1] $layer]
      set nets {}
    } elseif {![regexp {^\s*comment:} $line]} {
      error "drc_markers: $path: a line of no known kind: $line"
    }
  }
  return $markers
}

# Detailed routing that stops after end_iter rounds. Where markers are left, the signal nets
# that they name and every net with a shape within reach_um of a marker lose their wires, and
# the router runs again from their guides, at most retries times. The second ECO round's first
# run on eco_clusters stood at one violation from its 8th to its 43rd round. A run that leaves
# the same markers as the run before it ends the retries: on final_port_faults both retries left
# the one marker of the first run (M2 spacing to a memory's blockage) and took 41 minutes each.
# Returns the markers left.
proc eco_detailed_route {block report end_iter retries reach_um} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend layers [regsub {^VIA} [$layer getName] V]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $unit)}]
  set previous {}
  for {set run 0} {1} {incr run} {
    set path [expr {$run ? "$report-retry$run" : $report}]
    detailed_route -output_drc $path -drc_report_iter_step 5 -droute_end_iter $end_iter -verbose 1
    set markers [drc_markers $path]
    puts "eco: detailed routing run [expr {$run + 1}], [llength $markers] violations left"
    if {![llength $markers] || $run == $retries} {
      return [llength $markers]
    }
    if {$run && [lsort $markers] eq [lsort $previous]} {
      puts "eco: run [expr {$run + 1}] left the markers of run $run, so no further run"
      return [llength $markers]
    }
    set previous $markers
    set nets {}
    set boxes {}
    foreach marker $markers {
      lassign $marker names box
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {round($x0 * $unit) - $reach}] [expr {round($y0 * $unit) - $reach}] \
        [expr {round($x1 * $unit) + $reach}] [expr {round($y1 * $unit) + $reach}]]
    }
    foreach net [eco_nets_over_boxes $block $boxes $nets $layers] {
      dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: wires of [dict size $nets] nets at the markers taken out, to be routed again"
  }
}
