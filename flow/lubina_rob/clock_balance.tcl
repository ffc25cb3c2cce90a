# The partition's own tree adds its latency behind the pin. Its timing model gives the
# earliest and latest register as the clock tree paths of the pin. A view of the placed
# partition has no tree behind the pin (one unbuffered net of some 280 fF), so it is refused.
proc partition_latency {corner} {
  global partition_views partition
  set file [open $partition_views/${partition}_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  if {$start < 0 || ![regexp {capacitance : ([0-9.]+);} $body -> capacitance]} {
    error "clock_balance: no core_clk pin in the partition's $corner view"
  }
  if {$capacitance > 50} {
    error "clock_balance: the partition's $corner view has no clock tree behind core_clk ($capacitance fF)"
  }
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"} $side]
    if {![regexp $pattern $body -> value]} {
      error "clock_balance: the partition's $corner view gives no $side clock tree path for core_clk"
    }
    lappend paths $value
  }
  return $paths
}

# Every sink of core_clk is brought into one window at the slow corner: the partitions'
# registers, from each pin plus the range behind it, the top's registers and the memories'
# clock pins. The window ends at the latest sink, which no delay can bring forward. Delay
# buffers go in front of the highest cell of the tree whose whole subtree is early, so that
# one chain serves as many sinks as possible. The tree stage balances on the placement's
# estimate, and the global routing stage again on the routes (clock_parasitics).
set clock_parasitics placement
proc update_clock_timing {} {
  global clock_parasitics
  estimate_parasitics -$clock_parasitics
  sta::worst_slack_cmd max
}

# A stage brackets each pass's changes: legalizing them, and at global routing routing the
# new nets as well.
proc begin_clock_changes {} {
  global clock_parasitics
  if {$clock_parasitics eq "global_routing"} {
    global_route -start_incremental
  }
}

proc end_clock_changes {} {
  global clock_parasitics
  detailed_placement
  if {$clock_parasitics eq "global_routing"} {
    global_route -end_incremental
  }
}

# A buffer taken out of a clock net: its loads move to its input's net, and it and its output's
# net are destroyed. Inside an incremental pass of the global router, the router routes the
# input's net again.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

# earliest and latest sink below each clock cell's input, and each sink's own, in a dict by
# pin name
proc subtree_ranges {net} {
  global ranges inside_min inside_max
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_cell_output $inst]
    if {$output ne ""} {
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set range [subtree_ranges [$output getNet]]
      if {$range eq ""} {
        continue
      }
      dict set ranges "[$inst getName]/[[$iterm getMTerm] getName]" $range
      lassign $range first last
    } else {
      if {[scan_pin_of_partition $iterm]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrivals [clock_arrivals $pin]
      if {![dict exists $arrivals ss core_clk]} {
        continue
      }
      set first [dict get $arrivals ss core_clk]
      set last $first
      if {[[$inst getMaster] getName] eq $::partition} {
        set first [expr {$first + $inside_min}]
        set last [expr {$last + $inside_max}]
      }
      dict set ranges "[$inst getName]/[[$iterm getMTerm] getName]" [list $first $last]
    }
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  if {$low eq ""} {
    return ""
  }
  return [list $low $high]
}

# A partition's scan_clk pin shares its core_clk pin's net and rides along on every delay
# in front of it. The delay cell next to the two pins drives some 20 fF more wire to the
# scan_clk pin on the west edge, on which the plain delay cell added 87 ps with a 218 ps edge
# at SS in a probe, so that one is a stronger buffer.
set clock_pair_buffer BUFx4f_ASAP7_75t_SL
proc scan_pin_of_partition {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::partition && [[$iterm getMTerm] getName] eq "scan_clk"}]
}

proc delay_chain {load count name} {
  global delay_count clock_delay_buffer clock_pair_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set partner {}
  set inst [[$block findITerm $load] getInst]
  if {[[$inst getMaster] getName] eq $::partition} {
    set partner [get_pins [$inst getName]/scan_clk]
  }
  for {set i 0} {$i < $count} {incr i} {
    set label "${name}_[incr delay_count]"
    lassign [[$block findITerm $load] getAvgXY] found x y
    set cell [expr {[llength $partner] ? $clock_pair_buffer : $clock_delay_buffer}]
    insert_buffer -buffer_cell $cell -load_pins [concat [get_pins $load] $partner] -buffer_name $label \
      -net_name $label -location [list [expr {$x / $units}] [expr {$y / $units}]]
    set output [driver_of [[$block findITerm $load] getNet]]
    [$output getNet] setSigType CLOCK
    set load "[[$output getInst] getName]/A"
    set partner {}
  }
}

# On the routes, a delay buffer on a net of the trunk makes the net new to the incremental global
# router, which routes it again below the trunk's layers, and every sink under it comes later:
# in the third pass the trunk nets that drive a tap lost their M6 and M7 routes and the window's
# end moved 18 ps over the balance. At the global routing stage the balance therefore puts no
# delay on a trunk net other than the last: one that feeds a single cell whose own output is
# off the trunk, a tap into a partition pin or a local root. Such a delay moves only that cell's
# sinks; with no delay on the trunk at all the partitions' registers stayed 180 ps ahead of the
# top's (every sink 489.0 to 668.8 ps).
proc on_trunk {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "trunk_rule"}]
}

proc delay_allowed {net} {
  global clock_parasitics
  if {$clock_parasitics ne "global_routing" || ![on_trunk $net]} {
    return 1
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![scan_pin_of_partition $iterm] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set output [clock_cell_output [[lindex $loads 0] getInst]]
  return [expr {$output eq "" || [$output getNet] eq "NULL" || ![on_trunk [$output getNet]]}]
}

# Delay buffers in front of each clock cell whose subtree can move later by a whole step or
# more without passing the window's end. A cell's delay is counted down to its subtree. A
# register that hangs on an upper net of the tree gets a chain of its own.
proc plan_delays {net added} {
  global ranges window_low window_high delay_step plan
  set allowed [delay_allowed $net]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || ![dict exists $ranges $name]} {
      continue
    }
    lassign [dict get $ranges $name] low high
    set low [expr {$low + $added}]
    set high [expr {$high + $added}]
    set room [expr {min($window_low - $low, $window_high - $high)}]
    set count [expr {$room > 0 ? int(floor($room / $delay_step + 0.5)) : 0}]
    set count [expr {min($count, int(floor(($window_high - $high) / $delay_step + 0.25)))}]
    if {!$allowed} {
      set count 0
    }
    if {$count > 0} {
      dict set plan $name $count
    }
    set output [clock_cell_output [$iterm getInst]]
    if {$output ne ""} {
      plan_delays [$output getNet] [expr {$added + $count * $delay_step}]
    }
  }
}

proc balance_window {} {
  global ranges core_root window_low window_high clock_skew_goal
  set ranges {}
  set range [subtree_ranges $core_root]
  lassign $range low high
  set window_high $high
  set window_low [expr {$high - $clock_skew_goal}]
  return $range
}

# The step is measured on the first chain, which goes in front of the cell with the most room
# for delay: a single buffer there is never too much.
proc balance_core_sinks {stage prefix} {
  global ranges window_low window_high delay_step plan core_root clock_delay_step_max clock_balance_passes \
    delay_count
  set block [ord::get_db_block]
  set delay_count 0
  lassign [balance_window] low high
  puts [format "%s: every core_clk sink %.1f to %.1f ps before the balance" $stage $low $high]
  set earliest ""
  set most 0.0
  dict for {name range} $ranges {
    if {[clock_cell_output [$block findInst [file dirname $name]]] eq ""
        || ![delay_allowed [[$block findITerm $name] getNet]]} {
      continue
    }
    lassign $range first last
    set room [expr {min($window_low - $first, $window_high - $last)}]
    if {$room > $most} {
      set earliest $name
      set most $room
    }
  }
  if {$most <= $clock_delay_step_max} {
    return
  }
  set before [lindex [dict get $ranges $earliest] 0]
  begin_clock_changes
  delay_chain $earliest 1 $prefix
  end_clock_changes
  update_clock_timing
  balance_window
  set delay_step [expr {[lindex [dict get $ranges $earliest] 0] - $before}]
  puts [format "%s: %.1f ps a delay buffer, in front of %s" $stage $delay_step $earliest]
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set plan {}
    plan_delays $core_root 0.0
    if {![dict size $plan]} {
      break
    }
    set added 0
    begin_clock_changes
    dict for {name count} $plan {
      delay_chain $name $count $prefix
      incr added $count
    }
    end_clock_changes
    update_clock_timing
    lassign [balance_window] low high
    puts [format "%s: balance pass %d, %d delay buffers at %d cells, every sink %.1f to %.1f ps" \
      $stage $pass $added [dict size $plan] $low $high]
  }
}
