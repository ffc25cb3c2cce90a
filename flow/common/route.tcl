source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_arguments [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]

# A first pass may stop the router after a given number of its rounds (FLOW_ROUTE_ITERATIONS),
# to reach a GDS and a whole sign-off run early. Such a database keeps the router's
# violations, gets no antenna repair and is never signed off.
set first_pass [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] && $::env(FLOW_ROUTE_ITERATIONS) ne ""}]
if {$first_pass} {
  lappend route_arguments -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)
  puts "route: first pass, the router stops after $::env(FLOW_ROUTE_ITERATIONS) rounds"
}
detailed_route {*}$route_arguments

# antennas, as after global routing
set rounds 0
while {!$first_pass && [check_antennas -report_file $reports/route_antennas.txt] && [incr rounds] <= 3} {
  repair_antennas
  detailed_route {*}$route_arguments
}
if {$first_pass} {
  check_antennas -report_file $reports/route_antennas.txt
}

# the router's own count of what it left
set file [open $reports/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "route: $markers violations left"
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
global_connect
if {$route_supply_check} {
  check_supplies
}
save_stage route
