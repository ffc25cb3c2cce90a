source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage cts
set_flow_layers
set_flow_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# In shift mode the scan clock reaches every domain, so the reset inputs and the crossings,
# which the functional constraints exempt from hold, are repaired here. scan_en is left free,
# as in the functional session, so that the clock gates pass the clock.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints shift
unset_case_analysis [get_ports scan_en]

# Hold from the input ports lost up to 26 ps from these estimates to extraction on the first
# routed partition, where the scan clock reaches the receive registers late. Those paths are
# repaired here against inputs that arrive earlier by a margin of their own.
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$shift_input_hold_margin}] [all_inputs -no_clocks]
estimate_parasitics -placement

# Plain buffers only. A delay cell adds 40 ps to a Gray pointer bit that misses by a few,
# and the bits of one bus may differ by 120 ps at most.
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
report_stage shift_hold
save_stage shift_hold
