# core_clk balanced again on the parasitics of the global routes. The tree stage balances on
# placement estimates with clock wires as M5. On the first pass those put the partitions' clock
# pins 80 to 149 ps earlier than the extracted routes did, and the top's registers 19 ps later
# at the median, while the global routes' estimate of the top's registers (538 to 800 ps) was
# near the extracted 539 to 753 ps. The tree stage's delay buffers come out, and the balance
# starts again from the tree as built.
source flow/lubina_rob/clock_balance.tcl
set balance_parasitics global_routing
set block [ord::get_db_block]
set core_root [[[$block findInst core_tree_root] findITerm A] getNet]
foreach corner {ss ff} {
  set inside_range($corner) [partition_latency $corner]
}
lassign $inside_range(ss) inside_min inside_max

begin_clock_edits
set removed [remove_clock_buffers core_balance_*]
update_clock_timing
lassign [balance_window] low high
puts [format "global_route: %d delay buffers of the tree stage taken out, every core_clk sink %.1f to %.1f ps" \
  $removed $low $high]
set delay_count 0
balance_core_clock global_route route_balance
report_clock_tree global_route_balance

# The balance moves the top's registers, so hold is repaired again at both corners.
global_route -start_incremental
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_balance_congestion.rpt
