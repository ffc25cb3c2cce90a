source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage floorplan
read_flow_constraints
set_flow_layers
set_flow_dont_use

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the placement
stitch_scan_chains $scan_chains $scan_band $reports/scan_chains.txt

global_connect
check_supplies 1
check_macros
estimate_parasitics -placement
report_stage global_place
save_stage global_place
