source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage shift_hold
set_flow_layers
set_flow_dont_use

# routing resources
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router takes the clock nets from the timing graph, so the constraints come first. Read
# after it, they left every clock net to the signal layers (GRT-0019 found none), and the top's
# tree came out up to 227 ps later than its estimate on M5.
set ::clock_tree_built 1
read_flow_constraints

# Without the router's pin access first, the incremental rip-up during the repairs below
# stopped with an edge usage below zero (GRT-0228).
pin_access
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt

# the top's trunk and the balance of its leaves on the routes
if {[info exists global_route_clock_script]} {
  source flow/$design/clock_balance.tcl
  source $global_route_clock_script
}

# Repair with the parasitics of the routes. On the top the incremental router checks every
# edge of the grid again for each buffer that a repair adds, and a slew repair there had not
# finished after 50 minutes, so the top is repaired at the clock tree stage and after routing.
estimate_parasitics -global_routing
if {$route_repairs} {
  # Clock buffers and gates keep their places, so that legalizing the repairs leaves the clock
  # nets and their routes as they are.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [set driver [driver_of $net]] ne ""} {
      [$driver getInst] setPlacementStatus FIRM
    }
  }
  global_route -start_incremental
  # The margins cover the growth of slew from these estimates to the extracted routes, which
  # left 15 pins 10 ps over the limit at FF on the partition's first routed database.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns $route_repair_tns
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt

  # the rerouted nets can leave a few hold misses
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt
}

# The kit's LEF holds no antenna rules, so this finds nothing to repair until it has some.
if {[check_antennas -report_file $reports/global_route_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

global_connect
if {$route_supply_check} {
  check_supplies
}
estimate_parasitics -global_routing
report_stage global_route
report_clock_tree global_route
report_gray_buses global_route
save_stage global_route
