source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage place
read_flow_constraints
set_flow_layers
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the strongest cell of the same function in one threshold voltage
proc strongest_master {master vt} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+(DC)?_ASAP7_75t_\w+$} $master -> function]} {
    error "cts: no drive strength in $master"
  }
  set best ""
  set drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^${function}x(\\d+)_ASAP7_75t_$vt\$" [$candidate getName] -> size] && $size > $drive} {
        set best $candidate
        set drive $size
      }
    }
  }
  return $best
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set units [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Clock gates and the root muxes drive whole subtrees, and the repair commands never size
# a cell on a clock path, so they are sized up before the tree is built.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_master]
  }
}
set core_root [[$block findInst u_port0] findITerm core_clk]
set core_root [$core_root getNet]
foreach net [list $core_root [[[$block findInst u_apb_reset_sync.stage1_reg] findITerm CLK] getNet]] {
  set mux [[driver_of $net] getInst]
  set cells [list $mux]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [set driver [driver_of [$iterm getNet]]] ne ""} {
      lappend cells [$driver getInst]
    }
  }
  foreach inst $cells {
    if {[string match {BUF*} [[$inst getMaster] getName]] && [$inst getName] ne [$mux getName]} {
      continue
    }
    $inst swapMaster [strongest_master [[$inst getMaster] getName] $clock_mux_vt]
  }
}
puts "cts: core clock root [$core_root getName], driven by [[[driver_of $core_root] getInst] getName]"

# The tree builder puts the partitions and the memories on one macro tree of its own,
# which clocks the memories before the registers around them. Both are taken off their
# nets here: the partitions get the trunk and the memories hang on the register tree.
set partition_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition} {
    set iterm [$inst findITerm core_clk]
    lappend partition_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  } elseif {$master in $memories} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend memory_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $partition_pins] partition clock pins and [llength $memory_pins] memory clock pins taken off"

# register trees
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options -repair_clock_nets

# nets of a tree below a net, with the buffers that drive them
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[tree_nets [$output getNet]]
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each memory gets a buffer of its own, a twin of the nearest leaf buffer of its former
# net's tree, on the same input, so that it is clocked with the registers around it.
set memory_buffers 0
foreach entry $memory_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 0
  foreach leaf [tree_nets $net] {
    if {![drives_registers $leaf] || [set driver [driver_of $leaf]] eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $length < $distance} {
      set best $inst
      set distance $length
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer under [$net getName] for [[$iterm getInst] getName]"
  }
  set memory [$iterm getInst]
  set name "memory_clock_[$memory getId]_[[$iterm getMTerm] getName]"
  set buffer [new_buffer [[$best getMaster] getName] $name [expr {$x / $units}] [expr {$y / $units}]]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set branch [new_net $name]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  incr memory_buffers
}
puts "cts: $memory_buffers memory clock pins on the register tree"

# The builder balances its trees against each other by its own delay model, with chains of
# up to eight delay buffers at the root of the free registers' tree. They are taken out, since
# the balance below works from the timing of the finished tree.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_core_clk [$inst getName]]} {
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
    incr removed
  }
}
puts "cts: $removed delay buffers of the builder taken out"

# The root mux is an AO21x2, the strongest of its kind, and it drove the builder's roots and
# the trunk over 95 um of wire (75 ps). It now drives two buffers beside it: the trunk's root
# and a root for the builder's trees.
set mux [[driver_of $core_root] getInst]
lassign [$mux getLocation] root_x root_y
set root_x [expr {$root_x / $units}]
set root_y [expr {$root_y / $units}]
set tree_root [new_buffer $clock_root_split_buffer core_tree_root $root_x $root_y]
set tree_net [new_net core_tree_root]
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$tree_root findITerm A] connect $core_root
[$tree_root findITerm Y] connect $tree_net

# Trunk along the band, just above the partition row, as a binary tree over the partitions'
# clock pins: every path from the root to a pin has the same length and the same cells.
# Inverters make the repeaters, since a pair of them is faster than a buffer over the same
# wire, and every path has to pass an even number of them.
set pins [lsort -real -index 1 [lmap entry $partition_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  list [lindex $entry 0] [expr {$x / $units}] [expr {$y / $units}]}]]
set trunk_y [expr {[lindex $pins 0 2] + 2.16}]
set trunk_count 0

# a repeater at the far end of a wire from a net, with more on the way
proc trunk_edge {net x0 y0 x1 y1 name} {
  global trunk_distance trunk_repeater
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $trunk_distance)))}]
  for {set i 1} {$i <= $segments} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $segments}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $segments}]
    set label [expr {$i == $segments ? $name : "${name}_$i"}]
    set repeater [new_buffer $trunk_repeater $label $x $y]
    [$repeater findITerm A] connect $net
    set net [new_net $label]
    [$repeater findITerm Y] connect $net
  }
  return $net
}

# a node at the middle of its pins, then one branch for each half
proc trunk_node {net from_x from_y pins} {
  global trunk_y trunk_count
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x y
    set tap [trunk_edge $net $from_x $from_y $x $trunk_y "core_tap_[[$iterm getInst] getName]"]
    $iterm connect $tap
    return
  }
  set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  set node [trunk_edge $net $from_x $from_y $x $trunk_y "core_trunk_[incr trunk_count]"]
  set half [expr {[llength $pins] / 2}]
  trunk_node $node $x $trunk_y [lrange $pins 0 $half-1]
  trunk_node $node $x $trunk_y [lrange $pins $half end]
}

set trunk_root [new_buffer $trunk_repeater core_trunk_root $root_x $root_y]
[$trunk_root findITerm A] connect $core_root
set trunk_net [new_net core_trunk_root]
[$trunk_root findITerm Y] connect $trunk_net
trunk_node $trunk_net $root_x $root_y $pins

# inverters from a partition pin back to the mux
proc trunk_inversions {iterm} {
  set count 0
  set net [$iterm getNet]
  while {[set inst [[driver_of $net] getInst]] ne "" && [string match core_t* [$inst getName]]} {
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  return $count
}

# An odd count turns the clock over. The trunk's root then becomes a buffer when every path
# is odd, and a single tap otherwise.
set odd {}
foreach entry $pins {
  if {[trunk_inversions [lindex $entry 0]] % 2} {
    lappend odd [lindex $entry 0]
  }
}
if {[llength $odd] == [llength $pins]} {
  $trunk_root swapMaster [$db findMaster $trunk_polarity_buffer]
} else {
  foreach iterm $odd {
    [[driver_of [$iterm getNet]] getInst] swapMaster [$db findMaster $trunk_polarity_buffer]
  }
}
foreach entry $pins {
  if {[trunk_inversions [lindex $entry 0]] % 2} {
    error "cts: the trunk inverts the clock at [[[lindex $entry 0] getInst] getName]"
  }
}
set trunk_cells [llength [lmap inst [$block getInsts] {expr {[string match core_t* [$inst getName]] ? $inst : [continue]}}]]
puts "cts: trunk of $trunk_cells cells at y = $trunk_y, [llength $odd] odd paths mended"
detailed_placement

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
    error "cts: no core_clk pin in the partition's $corner view"
  }
  if {$capacitance > 50} {
    error "cts: the partition's $corner view has no clock tree behind core_clk ($capacitance fF)"
  }
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"} $side]
    if {![regexp $pattern $body -> value]} {
      error "cts: the partition's $corner view gives no $side clock tree path for core_clk"
    }
    lappend paths $value
  }
  return $paths
}
foreach corner {ss ff} {
  set inside_range($corner) [partition_latency $corner]
}
lassign $inside_range(ss) inside_min inside_max
puts "cts: partition registers $inside_min to $inside_max ps behind core_clk at ss"

# Balance
# Every sink of core_clk is brought into one window at the slow corner: the partitions'
# registers, from each pin plus the range behind it, the top's registers and the memories'
# clock pins. The window ends at the latest sink, which no delay can bring forward. Delay
# buffers go in front of the highest cell of the tree whose whole subtree is early, so that
# one chain serves as many sinks as possible.

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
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

proc delay_chain {load count name} {
  global delay_count clock_delay_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set label "${name}_[incr delay_count]"
    lassign [[$block findITerm $load] getAvgXY] found x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $load] -buffer_name $label -net_name $label \
      -location [list [expr {$x / $units}] [expr {$y / $units}]]
    set output [driver_of [[$block findITerm $load] getNet]]
    [$output getNet] setSigType CLOCK
    set load "[[$output getInst] getName]/A"
  }
}

# Delay buffers in front of each clock cell whose subtree can move later by a whole step or
# more without passing the window's end. A cell's delay is counted down to its subtree. A
# register that hangs on an upper net of the tree gets a chain of its own.
proc plan_delays {net added} {
  global ranges window_low window_high delay_step plan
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

set delay_count 0
set ::clock_tree_built 1
read_flow_constraints
update_clock_timing
report_clock_tree cts_trunk
lassign [balance_window] low high
puts [format "cts: every core_clk sink %.1f to %.1f ps before the balance" $low $high]

# The step is measured on the first chain, which goes in front of the cell with the most room
# for delay: a single buffer there is never too much.
set earliest ""
set most 0.0
dict for {name range} $ranges {
  if {[clock_cell_output [$block findInst [file dirname $name]]] eq ""} {
    continue
  }
  lassign $range first last
  set room [expr {min($window_low - $first, $window_high - $last)}]
  if {$room > $most} {
    set earliest $name
    set most $room
  }
}
if {$most > $clock_delay_step_max} {
  set before [lindex [dict get $ranges $earliest] 0]
  delay_chain $earliest 1 core_balance
  detailed_placement
  update_clock_timing
  balance_window
  set delay_step [expr {[lindex [dict get $ranges $earliest] 0] - $before}]
  puts [format "cts: %.1f ps a delay buffer, in front of %s" $delay_step $earliest]
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set plan {}
    plan_delays $core_root 0.0
    if {![dict size $plan]} {
      break
    }
    set added 0
    dict for {name count} $plan {
      delay_chain $name $count core_balance
      incr added $count
    }
    detailed_placement
    update_clock_timing
    lassign [balance_window] low high
    puts [format "cts: balance pass %d, %d delay buffers at %d cells, every sink %.1f to %.1f ps" \
      $pass $added [dict size $plan] $low $high]
  }
}
report_clock_tree cts_balance
foreach entry $partition_pins {
  set name [[[lindex $entry 0] getInst] getName]
  set latency [dict get [clock_arrivals [get_pins $name/core_clk]] ss core_clk]
  puts [format "cts: %s/core_clk %.1f ps, its registers %.1f to %.1f" $name $latency \
    [expr {$latency + $inside_min}] [expr {$latency + $inside_max}]]
}

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again on the finished tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Setup on the tree's latencies, for the worst tenth of the failing endpoints, since the
# placement repairs no setup. Hold at both corners after it. Hold repair may use the delay
# cells, which the platform bars with every other *xp* cell.
repair_design
repair_timing -setup -repair_tns $cts_repair_tns
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
set file [open $reports/cts_partition_clocks.txt w]
foreach entry $partition_pins {
  set name [[[lindex $entry 0] getInst] getName]
  foreach scene {ss ff} {
    set latency [dict get [clock_arrivals [get_pins $name/core_clk]] $scene core_clk]
    lassign $inside_range($scene) low high
    puts $file [format "%s %s pin %.1f registers %.1f to %.1f" $name $scene $latency [expr {$latency + $low}] \
      [expr {$latency + $high}]]
  }
}
close $file
save_stage cts
