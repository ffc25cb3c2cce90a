proc some {items} {
  return "[llength $items]: [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? {, ...} : {}}]"
}

# every supply pin on a supply net of its kind, and each supply net in one piece; before
# legalization the cells are not yet on the rails, so only the grid is traced
proc check_supplies {{unplaced 0}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "check: unconnected supply pins [some $loose]"
  }
  foreach net {VDD VSS} {
    if {$unplaced} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "check: supplies connected"
}

# every macro placed and fixed inside the core, on the placement grid, overlapping nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $faults]} {
    error "check: illegal macros [some $faults]"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Unconstrained endpoints in one mode. An endpoint that only set_max_delay times is
# constrained. OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in such a mode the registers behind a clock gate, and what they launch, are left to
# sign-off.
proc check_endpoints {mode gates_stopped} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set pins {}
  set collect 0
  foreach line [split $messages "\n"] {
    if {[regexp {unconstrained endpoints|unclocked register} $line]} {
      set collect 1
    } elseif {$collect && [string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  set loose {}
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {[llength [find_timing_paths -to $object -path_delay max]]} {
      continue
    }
    if {$gates_stopped && [behind_clock_gate $pin]} {
      continue
    }
    lappend loose $pin
  }
  if {[llength $loose]} {
    error "check: unconstrained endpoints in $mode [some $loose]"
  }
  puts "check: no unconstrained endpoint in $mode"
}

proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$clock getNet]]
  return [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# a register pin behind a clock gate, or a pin or port that such a register drives through buffers
proc behind_clock_gate {pin} {
  set block [ord::get_db_block]
  set name [string map {[ \\[ ] \\]} $pin]
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[file tail $pin] in {CLK D}} {
      return [gated_register $inst]
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
  }
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [gated_register $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
