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
# Two thirds of the top's registers sit behind clock gates, whose trees the builder makes
# apart from the free registers' tree. Without level balancing their arrivals spread over
# 185 ps at the slow corner (cts_trunk).
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets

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

# Trunk along the band, just above the partition row, as a binary tree over the partitions'
# clock pins: every path from the root to a pin has the same length and the same buffers.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx8_ASAP7_75t_SL
set repeater_distance 90.0
set pins [lsort -real -index 1 [lmap entry $partition_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  list [lindex $entry 0] [expr {$x / $units}] [expr {$y / $units}]}]]
set trunk_y [expr {[lindex $pins 0 2] + 2.16}]
set trunk_count 0

# a buffer at the far end of a wire from a net, with repeaters on the way
proc trunk_edge {net x0 y0 x1 y1 master name} {
  global repeater_distance trunk_buffer
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $repeater_distance)))}]
  for {set i 1} {$i <= $segments} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $segments}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $segments}]
    set label [expr {$i == $segments ? $name : "${name}_$i"}]
    set buffer [new_buffer [expr {$i == $segments ? $master : $trunk_buffer}] $label $x $y]
    [$buffer findITerm A] connect $net
    set net [new_net $label]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# a node at the middle of its pins, then one branch for each half
proc trunk_node {net from_x pins} {
  global trunk_buffer tap_buffer trunk_y trunk_count
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x y
    set tap [trunk_edge $net $from_x $trunk_y $x $trunk_y $tap_buffer "core_tap_[[$iterm getInst] getName]"]
    $iterm connect $tap
    return
  }
  set x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
  set node [trunk_edge $net $from_x $trunk_y $x $trunk_y $trunk_buffer "core_trunk_[incr trunk_count]"]
  set half [expr {[llength $pins] / 2}]
  trunk_node $node $x [lrange $pins 0 $half-1]
  trunk_node $node $x [lrange $pins $half end]
}

lassign [[[driver_of $core_root] getInst] getLocation] root_x root_y
set root_x [expr {$root_x / $units}]
set root_y [expr {$root_y / $units}]
set middle_x [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2}]
set trunk_root [new_buffer $trunk_buffer core_trunk_root $root_x $root_y]
[$trunk_root findITerm A] connect $core_root
set trunk_net [new_net core_trunk_root]
[$trunk_root findITerm Y] connect $trunk_net
set down [trunk_edge $trunk_net $root_x $root_y $middle_x $trunk_y $trunk_buffer core_trunk_down]
trunk_node $down $middle_x $pins
set trunk_cells [llength [lmap inst [$block getInsts] {expr {[string match core_t* [$inst getName]] ? $inst : [continue]}}]]
puts "cts: trunk of $trunk_cells buffers at y = $trunk_y"
detailed_placement

# latencies with the tree's parasitics at the slow corner: the top registers' range and mean,
# and each partition pin
proc measure_latencies {stage} {
  global partition_pins
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_flow_constraints
  estimate_parasitics -placement
  set figures [report_clock_tree $stage]
  lassign [dict get $figures core_clk ss] low high mean
  set taps {}
  foreach entry $partition_pins {
    set name [[[lindex $entry 0] getInst] getName]
    dict set taps $name [dict get [clock_arrivals [get_pins $name/core_clk]] ss core_clk]
  }
  return [list $low $high $mean $taps]
}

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

# n buffers in a row ahead of one load pin
proc delay_chain {load count master name} {
  global delay_count
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set label "${name}_[incr delay_count]"
    lassign [[$block findITerm $load] getAvgXY] found x y
    insert_buffer -buffer_cell $master -load_pins [get_pins $load] -buffer_name $label -net_name $label \
      -location [list [expr {$x / $units}] [expr {$y / $units}]]
    set load $label/A
  }
  return $load
}
set delay_count 0
set delay_buffer BUFx4_ASAP7_75t_R
set tolerance 8.0

proc latest {taps} {
  return [tcl::mathfunc::max {*}[dict values $taps]]
}

# the register trees' roots on the core clock, each of which gets a delay chain of its own so
# that the tree builder's balance between them stays
proc register_tree_loads {} {
  global core_root
  set loads {}
  foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_trunk_root"} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# The partition's range is narrower than the top's, so its latest register is aligned with the
# top's latest: that keeps the skew of the top alone and adds the least insertion. The earlier
# side, trunk or register trees, gets delay chains at its root, sized by the delay that the
# first buffer of each adds.
lassign [measure_latencies cts_trunk] low high mean taps
set late [expr {[latest $taps] + $inside_max - $high}]
puts [format "cts: top registers %.1f to %.1f ps, latest tap %.1f, partitions late by %.1f ps" \
  $low $high [latest $taps] $late]
if {$late > $tolerance} {
  set heads [lmap load [register_tree_loads] {delay_chain $load 1 $delay_buffer core_tree_delay}]
  lassign [measure_latencies cts_trunk] next_low next_high next_mean next_taps
  set step [expr {$next_mean - $mean}]
  set count [expr {max(0, int(round(($late - $step) / max($step, 1.0))))}]
  puts [format "cts: %.1f ps a delay buffer, %d more on each register tree root" $step $count]
  foreach head $heads {
    delay_chain $head $count $delay_buffer core_tree_delay
  }
  lassign [measure_latencies cts_trunk] low high mean taps
} elseif {$late < -$tolerance} {
  set head [delay_chain core_trunk_root/A 1 $delay_buffer core_trunk_delay]
  lassign [measure_latencies cts_trunk] next_low next_high next_mean next_taps
  set step [expr {[latest $next_taps] - [latest $taps]}]
  set count [expr {max(0, int(round((-$late - $step) / max($step, 1.0))))}]
  puts [format "cts: %.1f ps a delay buffer, %d more on the trunk" $step $count]
  delay_chain $head $count $delay_buffer core_trunk_delay
  lassign [measure_latencies cts_trunk] low high mean taps
}

# taps that come early by more than the tolerance get delay buffers of their own
set tap_step 15.0
set trimmed 0
dict for {name latency} $taps {
  set early [expr {[latest $taps] - $latency}]
  if {$early > $tolerance} {
    delay_chain core_tap_$name/A [expr {int(round($early / $tap_step))}] $delay_buffer core_tap_delay
    incr trimmed
  }
}
if {$trimmed} {
  lassign [measure_latencies cts_trunk] low high mean taps
}
dict for {name latency} $taps {
  puts [format "cts: %s/core_clk %.1f ps, its registers %.1f to %.1f ps" $name $latency \
    [expr {$latency + $inside_min}] [expr {$latency + $inside_max}]]
}
puts [format "cts: top registers %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
detailed_placement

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
