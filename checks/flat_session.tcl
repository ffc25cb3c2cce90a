foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design $::env(CHECK_TOP)

# parasitics, a partition's on each of its instances
foreach {path file} $::env(CHECK_SPEF) {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# A routed layout has its tree, so the SDC places port budgets at the mean clock arrival.
set ::clock_tree_built $::env(CHECK_BUILT)
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves every
# register behind a gate unclocked in shift. The scan flops take the enable on their own pins
# instead. The gates' SE inputs are left free and are named, since they hold no timing check.
set free_gate_enables {}
if {$::env(CHECK_MODE) eq "shift" && [llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
    lappend enables [get_pins "[get_full_name $flop]/SE"]
  }
  set_case_analysis 1 $enables
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    dict set free_gate_enables "[get_full_name $gate]/SE" 1
  }
  puts "session: scan_en held at 1 on [llength $enables] scan flops, [dict size $free_gate_enables] clock gates left free"
}
set out [open $::env(CHECK_FACTS) w]
