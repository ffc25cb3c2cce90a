source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/lubina_rob/eco_procs.tcl

# The second ECO round. The first round (eco_first) repairs on the extracted routes, but every
# net that it makes or changes has no parasitics until it is routed, and the timer takes such a
# net as a bare pin load (EST-0027). On eco_clusters the repair read setup -84.2 ps at SS and
# hold +5.0 ps at FF, and the same database read -122.6 and -17.6 ps once extracted: the worst
# path ran through a repeater that the repair had put on an unrouted net, 56.8 ps as estimated
# and 119.7 ps with its routed load, and its new net's 48.4 ps of wire delay had been 0. The
# clock arrivals at the 14,856 registers moved by at most 5.6 ps between the two readings.
# This round extracts the routed first round, repairs again with each changed net estimated
# from placement, and routes every net again from its guides (see below).
read_physical
read_corners {ss ff}
read_stage eco_first
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_constraints

# global routes of every net, for the incremental passes of the router during the repair (as in
# the first round, which read the global routing stage's) and the guides of the nets routed
# again; the clock nets come from the timing graph, so the constraints come first
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
# no congestion report file here: with -allow_congestion this call wrote it under a garbled
# name in the working folder
global_route -allow_congestion

# extracted parasitics of the first round's routes
puts "eco_second: [rename_nets_apart $block] nets renamed apart from instances"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_second_input.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_second_input.spef
}
report_stage eco_second_input

# A net that the repair makes or changes loses its extracted parasitics, and with nothing to
# estimate from, the timer takes it as bare pin loads (EST-0027). On final_port_faults the first
# round's repair estimated -61.1 ps where the extraction of its routes read -290.1 ps, the last
# slew repair of each round counted 115 and 128 nets and changed none, and 74 pins were over
# the slew limit once routed, 46 of their drivers older than the second round. Every
# net is estimated from placement and the extracted parasitics are then read again: each net
# that the repair leaves alone keeps its extracted values, and each net that it touches is
# estimated anew. On the partition's final database a probe read the same slews and arrivals
# on the untouched nets as with the extracted parasitics alone, and a buffer's new net took
# 0.060 fF of wire where it took none without the estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco_second_input.spef
}

# cells before the repair; the clock tree's cells stay
set before [eco_cells_before $block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [set driver [driver_of $net]] ne ""} {
    [$driver getInst] setPlacementStatus FIRM
  }
}

# The clocks check holds every register clock pin to 60 ps of slew at TT. final_clusters had 15
# over, worst u_free.reserve_ok[4]_reg/CLK at 151.95 ps: three registers hung on
# clknet_2_1__leaf_core_local_u_port4_regs, a net of the tree's second level that runs some 80 um
# each way from its BUFx12f to ten leaf buffers. Registers whose clock edge is slower than 70 ps
# at SS get a clock buffer of their own beside them, before the timing repair sees their new
# arrivals, inside the router's incremental pass so that their nets get routes.
global_route -start_incremental
set clock_slew_buffers [buffer_slow_clock_pins $block 70 BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
puts "eco_second: [llength $clock_slew_buffers] clock buffers for slow register clock pins"

# The first round's repair sequence, on extracted parasitics, with 15 ps of hold margin. On
# final_port_faults the final stage read hold at +1.2 ps at FF where sign-off read -4.0 ps on the
# same database, and the flat check, with each boundary net joined, -9.8 ps, on paths from the
# partitions' status outputs into u_apb_regs; with 5 ps here the margin was gone.
eco_repair $hold_cells 15 100
set changed [eco_legalize $block $before]

# Every net is routed again from its guides, as in the first round. Routing only the nets on
# new, resized or moved cells and the nets over them served on final_port_faults (281 cells),
# but on eco_first_scan_clock's repair (2,001 cells, 7,423 nets) the router stopped in its third
# round with DRT-1231, no access point at the scan input u_free.free_map[211]_reg/SI, after 69
# minutes, and the first round's full routing has met no such stop. The nets that the repair
# leaves alone keep their guides but not their extracted wires.
set nets [eco_nets_on_cells $changed]
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_second: [llength $changed] cells new, resized or moved, [dict size $nets] nets on them;\
  wires of $destroyed nets taken out, to be routed again from their guides"

global_route -end_incremental -congestion_report_file $reports/eco_second_repair_congestion.rpt

set markers [eco_detailed_route $block $reports/eco_second_drc.rpt 20 2 1.0]
puts "eco_second: $markers violations left"
if {![design_is_routed]} {
  error "eco_second: nets are left unrouted"
}
global_connect
save_stage eco
