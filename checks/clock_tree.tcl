source [file join [file dirname [info script]] flat_session.tcl]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# register and macro clock pins, with the late arrival of each clock's rising edge
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
}
foreach pin $sinks {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      puts $out "sink $clock [get_full_name $pin] [format %.2f [sta::time_sta_ui [$path arrival]]]"
      set found 1
    }
  }
  $paths finish
  if {!$found} {
    puts $out "unclocked [get_full_name $pin]"
  }
}
puts $out "end"
close $out
