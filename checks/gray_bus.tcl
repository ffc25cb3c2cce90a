source [file join [file dirname [info script]] flat_session.tcl]

# one path report for each first-stage D pin, from every register of its pointer
set json $::env(CHECK_JSON)
close [open $json w]
foreach instance $::env(CHECK_INSTANCES) {
  set prefix [expr {$instance eq "." ? "" : "$instance/"}]
  foreach buffer {a b} {
    foreach pointer {write read} {
      set bus "${prefix}u_buffer_$buffer.${pointer}_gray"
      set launch [get_pins -quiet "${bus}*_reg/CLK"]
      set capture [get_pins -quiet "${prefix}u_buffer_$buffer.u_${pointer}_gray_sync.stage1*_reg/D"]
      puts $out "bus $bus [llength $launch] [llength $capture]"
      foreach pin $capture {
        puts $out "bit $bus [get_full_name $pin]"
        if {[llength $launch]} {
          report_checks -from $launch -to $pin -path_delay max -unconstrained -format json >> $json
        } else {
          exec echo {{"checks": []}} >> $json
        }
      }
    }
  }
}
puts $out "end"
close $out
