source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
set views $build/final_views
file mkdir $views
read_physical
read_corners [list $corner]
read_stage final

# the func constraints as flow/common/view_constraints.tcl gives them
source flow/common/view_constraints.tcl
write_view_constraints $design $views/func_$corner.sdc
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints func $views/func_$corner.sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
