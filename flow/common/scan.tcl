proc tied_low {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# Every DFFHQN becomes the SDFH of its drive and Vt. The masters differ in pins, so each
# flop is rebuilt under its own name. SI stays open until the chains are stitched.
proc insert_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr flops
  }

  # clock gates whose test enable synthesis tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL" && ![tied_low $net]} {
      error "[$inst getName]/SE is driven by logic, not by $enable_port"
    }
    if {$net ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr gates
  }
  remove_idle_ties
  puts "scan: $flops flops swapped, $gates clock gates moved to $enable_port"
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}

# Buffers and ties that drive only nets without a load, as the former driver of a scan
# output is once the port moves to its chain's end. Left in, its net keeps the port's name
# and the written netlist shows two drivers on the port.
proc remove_dead_drivers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      # an open output marks a dummy load of the clock tree, which stays
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
      set loaded 0
      foreach net $outputs {
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The port that clocks a pin, traced back through buffers, inverters, clock gates and muxes.
# Only ports named in roots count, so a scan clock behind a mux is passed over.
proc clock_root {iterm roots} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $roots} {
      return [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set inputs [list [$inst findITerm CLK]]
  } else {
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  }
  set found {}
  foreach input $inputs {
    if {[$input getNet] ne "NULL"} {
      set root [clock_root $input $roots]
      if {$root ne "" && $root ni $found} {
        lappend found $root
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$inst getName] mixes the clocks $found"
  }
  return [lindex $found 0]
}

# A serpentine over bands of rows keeps each link short. The band is in um and the
# locations in database units.
proc serpentine {flops band} {
  set height [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain ends on its flop nearest its scan output pin, so that the path from the chain's last
# register to the pin, timed in every mode, is short; in route_groups the serpentine's own ends
# lay 65 and 97 um from the receive chains' pins, and those paths bound the top's scan outputs.
# The order is turned round at that flop, which costs one long link between the serpentine's
# two ends, timed only as a scan link. A chain never ends on a synchronizer's first stage,
# whose output would then leave the partition as well as feed its second stage.
proc end_near_pin {order bterm} {
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set nearest 0
  set index 0
  foreach flop $order {
    if {![string match *stage1* [$flop getName]]} {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $nearest} {
        set best $index
        set nearest $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no flop of the chain for [$bterm getName] may end it"
  }
  return [concat [lrange $order [expr {$best + 1}] end] [lrange $order 0 $best]]
}

proc link_pin {flop pin net} {
  set iterm [$flop findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# chains: {index clock_port} in order; chains on one clock share its flops evenly
proc stitch_scan_chains {chains band report} {
  set block [ord::get_db_block]
  set roots [lsort -unique [lmap chain $chains {lindex $chain 1}]]
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK] $roots]
    if {$root eq ""} {
      error "[$inst getName] is clocked by none of $roots"
    }
    dict lappend domain $root $inst
  }

  set file [open $report w]
  foreach root $roots {
    set order [serpentine [dict get $domain $root] $band]
    set owners [lmap chain $chains {expr {[lindex $chain 1] eq $root ? [lindex $chain 0] : [continue]}}]
    set size [expr {int(ceil(double([llength $order]) / [llength $owners]))}]
    foreach index $owners {
      set output [$block findBTerm "scan_out\[$index\]"]
      set flops [end_near_pin [lrange $order 0 [expr {$size - 1}]] $output]
      set order [lrange $order $size end]
      link_pin [lindex $flops 0] SI [[$block findBTerm "scan_in\[$index\]"] getNet]
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [lindex $flops [expr {$i - 1}]]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_link_${index}_$i"]
          [$previous findITerm QN] connect $net
        }
        link_pin [lindex $flops $i] SI $net
      }
      set last [lindex $flops end]
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${index}_end"]
        [$last findITerm QN] connect $net
      }
      $output disconnect
      $output connect $net
      remove_dead_drivers
      puts "scan: chain $index on $root, [llength $flops] flops"
      set position 0
      foreach flop $flops {
        puts $file "$index $position [$flop getName]"
        incr position
      }
    }
  }
  close $file
  remove_idle_ties
}
