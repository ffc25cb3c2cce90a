source [file join [file dirname [info script]] flat_session.tcl]

foreach side {max min} {
  puts $out "slack $side [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts $out "tns $side [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(CHECK_PATHS)

# endpoints without a check
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_FREE)
puts $out "end"
close $out
