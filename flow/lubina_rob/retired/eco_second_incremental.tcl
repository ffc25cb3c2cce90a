# Not part of the build or of continuous integration. The top's second ECO round as it ran at
# commit 8ec338f (make ... lubina_rob-eco at that commit), which routed again only the nets on
# new, resized or moved cells and the nets over them. It served final_port_faults (281 cells);
# on eco_first_scan_clock's repair (2,001 cells) the router stopped with DRT-1231, and the round
# now routes every net again from its guides (flow/lubina_rob/eco_second.tcl). The procedure
# below is the one that this script used, from flow/lubina_rob/eco_procs.tcl of that commit.
#
# eco_nets_over_cells returns the nets, other than those keyed in skip (a dict by name), with a
# wire segment on one of the layers or a via whose bottom layer is one of them (M1 for V1, and so
# on) within margin_dbu of one of the cells' outlines.
proc eco_nets_over_cells {block insts skip layers margin_dbu {bin_um 5} {reach_um 5}} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
      [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
  }
  return [eco_nets_over_boxes $block $boxes $skip $layers $bin_um $reach_um]
}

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
# This round extracts the routed first round, repairs again, and routes only what the repair
# changed, so the nets that it leaves alone keep their extracted wires.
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

# Nets routed again: every net on a new, resized or moved cell, and every net with a wire on M1
# or M2 or a via up from them over such a cell, since it was drawn over a place that was empty
# or held another cell and may block the cell's pins.
set nets [eco_nets_on_cells $changed]
set pinned [dict size $nets]
set crossed [eco_nets_over_cells $block $changed $nets {M1 M2 V1 V2} 10]
foreach net $crossed {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_second: [llength $changed] cells new, resized or moved, $pinned nets on them and\
  [llength $crossed] nets over them to route again"

global_route -end_incremental -congestion_report_file $reports/eco_second_repair_congestion.rpt

set markers [eco_detailed_route $block $reports/eco_second_drc.rpt 20 2 1.0]
puts "eco_second: $markers violations left"
if {![design_is_routed]} {
  error "eco_second: nets are left unrouted"
}
global_connect
save_stage eco
