source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/lubina_rob/eco_procs.tcl

read_physical
read_corners {ss ff}
read_stage route
set_flow_layers
set_flow_dont_use

# The incremental passes of the global router need every net's routes in the session, and a
# routed database gives it none (an incremental pass then crashed in removeNet). The global
# routing stage wrote them all.
read_global_route_segments $build/global_route.segments

# A net that bears an instance's name (the trunk's repeaters and the fanout trees name both
# alike) takes that instance's pins for its nodes when the parasitics are read back
# (STA-1652). On route_local_roots that were 53 clock nets (the trunk, the local roots and taps,
# the memories' clock nets) and 720 fanout-tree nets: a fabric-ring path read its launching
# clock at 361.2 ps against 594.4 ps with the nets renamed, so hold at the memories was
# repaired against a wrong clock, and the fanout trees stayed over the slew limit. Such nets are
# renamed as the final stage renames them, after the routes are read by name.
set block [ord::get_db_block]
puts "eco: [rename_nets_apart $block] nets renamed apart from instances"

# extracted parasitics of the routes, read before and after the constraints as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_input.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_input.spef
}
set ::clock_tree_built 1
read_flow_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_input.spef
}
report_stage eco_input

set before [eco_cells_before $block]

# the repair sequence of eco_procs.tcl, with 5 ps of hold margin
global_route -start_incremental
eco_repair $hold_cells 5 100

# Every net on a new, resized or moved cell loses its wires and is routed again. The rest keep
# their wires and their global routes.
set changed [eco_legalize $block $before]
set nets [eco_nets_on_cells $changed]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# With the other nets' wires kept, the detailed router's first round on the top stood at
# 2,237,965 violations at 30% and 41 GB, so every wire is routed again from the guides,
# which the incremental pass left unchanged for the nets that kept their places.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken out, to be routed again from their guides"

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set file [open $reports/eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
close $file
puts "eco: $markers violations left"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
global_connect
save_stage eco_first
