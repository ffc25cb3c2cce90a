source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/lubina_rob/clock_balance.tcl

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
    [$inst findITerm scan_clk] disconnect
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

# before the trunk, whose inverters each drive two nets by design
repair_clock_inverters

# Core clock gates are split as in the partition, so that each copy drives one compact group of
# registers without a tree of its own, placed at the group's centre. A gate with a tree under
# it put its registers three buffers deeper, and the placer had left gates up to 125 um from
# their registers (u_store's entry gates).
source flow/common/clock_groups.tcl
set core_clock_gate_master ICGx5_ASAP7_75t_SL
set clock_gate_group 20
set clock_gate_span 30
set gate_clones 0
set gate_outputs {}
foreach iterm [$core_root getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster $core_clock_gate_master]
  set output [[$gate findITerm GCLK] getNet]
  lappend gate_outputs $output
  set sinks {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend sinks [list $load $x $y]
    }
  }
  set parts [expr {int(ceil([llength $sinks] / double($clock_gate_group)))}]
  set groups {}
  foreach group [sink_groups $sinks $parts] {
    lappend groups {*}[compact_groups $group $clock_gate_group [expr {$clock_gate_span * $units}]]
  }
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_part$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_part$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend gate_outputs $net
      incr gate_clones
    }
    incr index
  }
}
puts "cts: [llength $gate_outputs] core clock gates after splitting, $gate_clones new"


# The trunk is built first. It carries the core clock from the root mux to every partition
# pin and to a local root beside each of them, and the top's registers hang on the local root
# nearest them, so that they share the trunk with the partitions' registers at every corner.
set mux [[driver_of $core_root] getInst]
lassign [$mux getLocation] root_x root_y
set root_x [expr {$root_x / $units}]
set root_y [expr {$root_y / $units}]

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

# Each partition's scan_clk pin hangs on its core_clk pin's tap, so that in shift the two pins
# switch within the partition's window of 0 to 50 ps. The balance moves the pair together.
foreach entry $pins {
  set iterm [lindex $entry 0]
  [[$iterm getInst] findITerm scan_clk] connect [$iterm getNet]
}
set trunk_cells [llength [lmap inst [$block getInsts] {expr {[string match core_t* [$inst getName]] ? $inst : [continue]}}]]
puts "cts: trunk of $trunk_cells cells at y = $trunk_y, [llength $odd] odd paths mended"
detailed_placement

# A local root is a twin of the tap that drives a partition pin, on the same input net, and
# so of the same polarity. Every core sink left on the root mux's net (registers, gate copies'
# clock pins) moves to the local root nearest it along the band, and so will each memory.
set local_roots {}
foreach entry $pins {
  lassign $entry iterm x y
  set tap [[driver_of [$iterm getNet]] getInst]
  lassign [$tap getLocation] tap_x tap_y
  set name "core_local_[[$iterm getInst] getName]"
  set twin [new_buffer [[$tap getMaster] getName] $name [expr {$tap_x / $units}] [expr {$tap_y / $units}]]
  [$twin findITerm A] connect [[$tap findITerm A] getNet]
  set net [new_net $name]
  [$twin findITerm Y] connect $net
  lappend local_roots [list $net $x]
}
proc nearest_local_root {x} {
  global local_roots
  set best ""
  foreach entry $local_roots {
    lassign $entry net root_x
    if {$best eq "" || abs($root_x - $x) < $distance} {
      set best $net
      set distance [expr {abs($root_x - $x)}]
    }
  }
  return $best
}
set moved 0
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "core_trunk_root"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect [nearest_local_root [expr {$x / double($units)}]]
  incr moved
}
set memory_pins [lmap entry $memory_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found x y
  list $iterm [expr {$net eq $core_root ? [nearest_local_root [expr {$x / double($units)}]] : $net}]
}]
puts "cts: [llength $local_roots] local roots, $moved core sinks moved onto them"
foreach entry $local_roots {
  lassign $entry net x
  puts [format "cts: %s at x = %.1f, %d sinks" [$net getName] $x [expr {[llength [$net getITerms]] - 1}]]
}

# register trees
# The builder is given the local roots and the APB clock's root with its gates' outputs. The
# core gate copies drive their registers without a tree, and the trunk keeps its cells.
set apb_root [[[$block findInst u_apb_reset_sync.stage1_reg] findITerm CLK] getNet]
set tree_roots [concat [lmap entry $local_roots {lindex $entry 0}] [list $apb_root]]
foreach iterm [$apb_root getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_roots [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
puts "cts: trees under [join [lmap net $tree_roots {$net getName}] {, }]"
set_wire_rc -clock -layer $clock_wire_layer
# The partition's clustering, 30 sinks within 15 um with the gate copies clustered as macros,
# put every sink 15.6 ps earlier on the global routes than 15 within 10 um, and setup 80 ps
# better (global_route_clusters_probe).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 10 -macro_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_root_buffer \
  {*}$clock_tree_options -repair_clock_nets -clk_nets [join [lmap net $tree_roots {$net getName}] " "]
detailed_placement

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
    bypass_buffer $inst
    incr removed
  }
}
puts "cts: $removed delay buffers of the builder taken out"


# The trunk's nets take twice the default spacing on M6 and M7, which the global routing
# stage routes them on ahead of the other nets. The kit's deck forbids a width of an even
# multiple of the minimum on these layers (M6.W.3), so the width stays at the minimum.
create_ndr -name trunk_rule -spacing $trunk_spacing
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match core_t* [$net getName]]} {
    $net setNonDefaultRule [$block findNonDefaultRule trunk_rule]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the rule trunk_rule"

foreach corner {ss ff} {
  set inside_range($corner) [partition_latency $corner]
}
lassign $inside_range(ss) inside_min inside_max
puts "cts: partition registers $inside_min to $inside_max ps behind core_clk at ss"

# Balance
# Every sink of core_clk is brought into one window at the slow corner (clock_balance.tcl).
set ::clock_tree_built 1
read_flow_constraints
update_clock_timing
report_clock_tree cts_trunk
balance_core_sinks cts core_balance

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
    set scan [dict get [clock_arrivals [get_pins $name/scan_clk]] $scene core_clk]
    lassign $inside_range($scene) low high
    puts $file [format "%s %s pin %.1f registers %.1f to %.1f scan_clk pin %+.1f" $name $scene $latency \
      [expr {$latency + $low}] [expr {$latency + $high}] [expr {$scan - $latency}]]
  }
}
close $file
save_stage cts
