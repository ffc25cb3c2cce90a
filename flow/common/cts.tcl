source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage place
read_flow_constraints
set_flow_layers
set_flow_dont_use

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

# The repair commands never size a cell on a clock path. A clock gate drives a whole
# subtree, and a clock mux and the gate on its scan clock leg a whole tree, so all of them
# are sized up before the tree is built. The scan leg is timed in shift mode alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}
foreach name $clock_mux_nets {
  set mux [[driver_of [$block findNet $name]] getInst]
  set cells [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [set driver [driver_of [$iterm getNet]]] eq ""} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && $scan_clock_port in [lmap bterm [[$input getNet] getBTerms] {$bterm getName}]} {
        lappend cells [$driver getInst]
      }
    }
  }
  foreach inst $cells {
    $inst swapMaster [strongest_master [[$inst getMaster] getName] $clock_mux_vt]
  }
}

# A buffer at every port. Sign-off asks for one at each input, and at an output it keeps the
# port's net apart from the logic that the same register drives, as at a scan chain's end.
buffer_ports -inputs -outputs

# groups of at most size sinks within span (half the perimeter of their box), by halving
proc compact_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set groups {}
  foreach half [sink_groups $sinks 2] {
    lappend groups {*}[compact_groups $half $size $span]
  }
  return $groups
}

# sinks split into compact groups by halving along the wider side
proc sink_groups {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $parts)}]
  return [concat [sink_groups [lrange $sorted 0 $cut-1] $first] \
    [sink_groups [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Core clock gates are split so that each drives one cluster of registers without a tree
# of its own. The gated registers then sit one gate below the leaf level, where a gate with
# a tree under it put them three buffers deeper, 35 ps behind the free registers. A cluster
# also spreads over at most clock_gate_span, since the ingress entries' wide groups left 17
# clock pins over 60 ps of slew at TT when cut by count alone.
set core_net [[$block findBTerm $core_clock_port] getNet]
set units [$block getDbUnitsPerMicron]
set gate_clones 0
set gate_outputs {}
foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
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

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the top layer,
# which has 19.
set_wire_rc -clock -layer $clock_wire_layer

# The builder skips the core gates' outputs, so that each gate drives its registers without a
# buffer. Its command has no option for that list.
repair_clock_inverters
foreach net $gate_outputs {
  cts::set_skip_clock_nets $net
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_leaf_buffer -repair_clock_nets
detailed_placement

# The builder balances against the gates' clock pins and not the registers behind them, so
# the gates differ by their own delay and load. Delay buffers in front of a gate, of a leaf
# buffer of the free registers' tree, or of a free register on an upper net of that tree,
# bring the mean of its registers to within half a buffer of the mean of all core registers
# at the slow corner. Balanced as one tree, the free
# registers spread 30 ps about that mean (ing_data at 32 ps early in route_v5).
proc core_register_groups {} {
  global gate_outputs core_clock_port
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals ss $core_clock_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] in $gate_outputs} {
      set group [[[driver_of [$iterm getNet]] getInst] getName]/CLK
    } elseif {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set group [[[driver_of [$iterm getNet]] getInst] getName]/A
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set group [get_full_name $pin]
          break
        }
      }
    } else {
      continue
    }
    dict lappend groups $group [dict get $arrivals ss $core_clock_port]
  }
  return $groups
}

set ::clock_tree_built 1
read_flow_constraints
set core_delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set groups [core_register_groups]
  set all [concat {*}[dict values $groups]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set added 0
  dict for {group times} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(floor(($mean - $group_mean) / $clock_delay_step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    set load $group
    for {set i 0} {$i < $count} {incr i} {
      set name core_balance_[incr core_delays]
      insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $load] -buffer_name $name -net_name $name
      set net [[sta::sta_to_db_pin [get_pins $load]] getNet]
      $net setSigType CLOCK
      set load "[[[driver_of $net] getInst] getName]/A"
    }
    incr added $count
  }
  puts [format "cts: balance pass %d, core registers %.1f to %.1f ps, mean %.1f at ss, %d delay buffers added" \
    $pass [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $added]
  if {!$added} {
    break
  }
  detailed_placement
}

# Port budgets count from the mean clock arrival at the registers, so the constraints are
# read again once the tree is built. They pick the register nearest the mean with the
# parasitics in, and a load set after them needs the parasitics estimated again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_tree cts_tree

# Setup first, then hold at both corners. Hold repair may use the delay cells, which the
# platform bars with every other *xp* cell.
repair_timing -setup -repair_tns 100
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
report_gray_buses cts
save_stage cts
