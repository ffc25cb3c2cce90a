source [file join [file dirname [info script]] flat_session.tcl]

foreach side {max min} {
  puts $out "slack $side [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts $out "tns $side [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(CHECK_PATHS)

# endpoints without a check
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_FREE)

# A synchronizer's first stage can carry only a set_max_delay from its port, which check_setup
# lists as unconstrained. Those that a timed path reaches are written out with its slack.
set free [open $::env(CHECK_FREE)]
set bound [open $::env(CHECK_BOUND) w]
foreach line [split [read $free] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  if {[dict exists $free_gate_enables $name]} {
    puts $bound "gate $name"
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_pins $name]
  }
  set ends [find_timing_paths -to $endpoint -path_delay max]
  if {[llength $ends]} {
    puts $bound "bound $name [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
  }
}
close $free
puts $bound "end"
close $bound
puts $out "end"
close $out
