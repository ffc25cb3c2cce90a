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
set out [open $::env(CHECK_FACTS) w]
