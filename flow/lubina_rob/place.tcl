source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage global_place
read_flow_constraints
set_flow_layers
set_flow_dont_use

# Setup is repaired at every failing endpoint, with ideal clocks. On the reworked RTL that is
# some 60 endpoints and five minutes (place_rtl_rework_4); on the RTL before it, most of an hour.
# A net held by case analysis gets no repair, yet scan_mode crosses the die to all eight
# partitions and the root muxes (3.79 ns of slew at the partitions' pins in the second
# pass), so its case analysis is lifted while the design is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup
detailed_placement
optimize_mirroring

# Legalizing the repair's 9,000 buffers lost 146 ps (-25.6 to -172.1 ps, place_rtl5), so the
# legal placement is repaired once more and legalized again, which moves only the cells around
# the second pass's changes.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# The supplies are checked after the clock tree, since a check takes eight minutes here.
global_connect
check_macros
estimate_parasitics -placement
set figures [report_stage place]
if {[dict get $figures slvt_pct] > 100 * $slvt_share_max} {
  error "place: [dict get $figures slvt_pct]% of the cells are SLVT"
}
if {[dict get $figures setup_wns_ss_ps] < $setup_target} {
  puts "place: setup misses the target of $setup_target ps, see $reports/place_setup_ss.txt"
}
save_stage place
