source flow/common/open.tcl

read_physical
read_stage $::env(FLOW_STAGE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The probe writes no database. Its report and guides show where the demand lies and
# which nets make it.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $reports/$::env(FLOW_STAGE)_route_probe_congestion.rpt \
  -guide_file $reports/$::env(FLOW_STAGE)_route_probe.guide
