# The trunk was routed alone on its layers by its own session (trunk_route.tcl), and takes
# those routes back here in place of the ones that the router gave it among the rest.
read_global_route_segments $build/trunk_route.segments
global_route -start_incremental
global_route -end_incremental

# The leaves are balanced again on the routes, since the tree stage's estimate takes every
# clock wire as M5 and the trunk now runs on M6 and M7.
set block [ord::get_db_block]
# the root is the mux's output, above any delay buffer that the tree stage put on the trunk
set core_root [[[$block findInst core_trunk_root] findITerm A] getNet]
while {[string match BUF* [[[[driver_of $core_root] getInst] getMaster] getName]]} {
  set core_root [[[[driver_of $core_root] getInst] findITerm A] getNet]
}
foreach corner {ss ff} {
  set inside_range($corner) [partition_latency $corner]
}
lassign $inside_range(ss) inside_min inside_max
set clock_parasitics global_routing
update_clock_timing
report_clock_tree global_route_trunk

# each trunk cell's output on the routes, for the run records
set file [open $reports/global_route_trunk.txt w]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getNonDefaultRule] eq "NULL"} {
    continue
  }
  set arrivals [clock_arrivals [get_pins [$inst getName]/Y]]
  lassign [$inst getLocation] x y
  set times [lmap scene {ss ff} {expr {[dict exists $arrivals $scene core_clk] ?
    [format %.1f [dict get $arrivals $scene core_clk]] : "none"}}]
  puts $file [format "%s %s %.1f %.1f ss %s ff %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] {*}$times]
}
close $file
balance_core_sinks global_route route_balance

set file [open $reports/global_route_partition_clocks.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  foreach scene {ss ff} {
    set latency [dict get [clock_arrivals [get_pins [$inst getName]/core_clk]] $scene core_clk]
    lassign $inside_range($scene) low high
    puts $file [format "%s %s pin %.1f registers %.1f to %.1f" [$inst getName] $scene $latency \
      [expr {$latency + $low}] [expr {$latency + $high}]]
  }
}
close $file
