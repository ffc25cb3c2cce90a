source flow/common/open.tcl

# Views of the partition with its clock tree, for the top's tree and hold repair until the
# routed views exist. The placed views have no tree behind core_clk: the pin is one
# unbuffered net (286 fF) and its clock tree path reads 1,660 ps, so the top would balance its
# trunk and repair hold against a partition that launches 230 ps early.
set corner $::env(FLOW_CORNER)
set views $::env(VIEWS_OUT)
file mkdir $views
read_physical
read_corners [list $corner]
read_stage shift_hold

# the func constraints as flow/common/view_constraints.tcl gives them
source flow/common/view_constraints.tcl
write_view_constraints $design $views/func_$corner.sdc
set_flow_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func $views/func_$corner.sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
