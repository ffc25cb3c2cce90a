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

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the top layer,
# which has 19.
set_wire_rc -clock -layer $clock_wire_layer

# tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
detailed_placement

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
