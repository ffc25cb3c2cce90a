source flow/common/open.tcl

set corner $::env(FLOW_CORNER)
set views $build/final_views
file mkdir $views
read_physical
read_corners [list $corner]
read_stage final

# The timing model counts a port's driving cell into every arc, so it is written from the
# func constraints without set_driving_cell.
set source [open constraints/$design/func.sdc]
set lines [lmap line [split [read $source] "\n"] {expr {[string match set_driving_cell* $line] ? [continue] : $line}}]
close $source
set stripped [open $views/func_$corner.sdc w]
puts $stripped [join $lines "\n"]
close $stripped
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints func $views/func_$corner.sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
