source flow/common/open.tcl

read_physical
read_corners {ss}
read_stage shift_hold

# The trunk is routed alone, on the upper layers under its rule, before any other net. The
# global router has one layer range for every clock net that drives no register, which the
# register trees' upper nets share, so the trunk gets its range in a session of its own and
# the global routing stage reads its routes back after routing the rest.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set ::clock_tree_built 1
read_flow_constraints
pin_access

set block [ord::get_db_block]
set rule [$block findNonDefaultRule trunk_rule]
set trunk [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq $rule ? [$net getName] : [continue]}}]
if {![llength $trunk]} {
  error "trunk_route: no net on the rule trunk_rule"
}
set_nets_to_route $trunk
global_route -verbose

# guides by layer for each net, where a tap that only reaches its pin may stay below the range
set file [open $reports/trunk_route.txt w]
foreach name $trunk {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts $file "$name $layers"
}
close $file
write_global_route_segments $build/trunk_route.segments
