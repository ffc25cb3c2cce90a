source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

read_physical
read_corners {ss}
read_verilog $build/synth.v
link_design $design
set_flow_dont_use

insert_scan_flops scan_en

# outline from the cell area, square, on a grid of two rows
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set grid 0.54
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.2f $core_side] um, die [format %.2f $die_side] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/$design/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/$design/power.tcl

check_supplies 1
check_macros
report_design_area
save_stage floorplan
