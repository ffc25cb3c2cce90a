source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
read_physical
read_corners [list $corner]
read_stage place

# the func constraints as flow/common/view_constraints.tcl gives them
source flow/common/view_constraints.tcl
write_view_constraints $design $views/func_$corner.sdc
read_constraints func $views/func_$corner.sdc
set_flow_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
