source flow/common/open.tcl

read_physical
read_corners {ss}
read_stage $::env(FLOW_STAGE)
read_flow_constraints
set_flow_layers
estimate_parasitics -placement

proc owner {name} {
  return [expr {[string first / $name] < 0 ? $name : [file dirname $name]}]
}

# The worst path to each failing endpoint, with its depth in cells between the launching and
# the capturing register, for the RTL owners. Paths that share both ends' units are summed.
set file [open $reports/$::env(FLOW_STAGE)_long_paths.txt w]
puts $file [format "%9s %6s  %-58s %s" slack_ps levels startpoint endpoint]
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set cell [owner $pin]
    if {$cell ne $pin && $cell ni $cells} {
      lappend cells $cell
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set levels [expr {max(0, [llength $cells] - ([owner $start] ne $start) - ([owner $end] ne $end))}]
  set slack [format %.1f [get_property $path_end slack]]
  puts $file [format "%9s %6d  %-58s %s" $slack $levels $start $end]
  set key "[lindex [split [owner $start] .] 0] -> [lindex [split [owner $end] .] 0]"
  dict lappend units $key $slack
}
puts $file ""
puts $file [format "%-40s %9s %9s" units endpoints worst_ps]
foreach key [lsort [dict keys $units]] {
  set slacks [dict get $units $key]
  puts $file [format "%-40s %9d %9.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $file
