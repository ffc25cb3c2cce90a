source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl

read_physical
read_corners {ss ff}
read_stage route
set_flow_layers

# The extraction changes the router's patches in the database, so this session only finds
# the repairs and writes them to a list, which the ECO applies to the routed database.
remove_dead_drivers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {ss ff} {
  read_spef -corner $corner $build/eco.spef
}
report_stage eco_start

# Each driver of a net over its slew limit takes the fastest threshold voltage of the same
# cell, which has the same footprint and pins, so no wire moves.
proc slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  return [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $report]
}
set block [ord::get_db_block]
set swaps {}
foreach pin [slew_violators] {
  set driver [driver_of [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
    dict set swaps [$inst getName] $faster
  }
}
set file [open $build/eco_swaps.txt w]
dict for {name master} $swaps {
  puts $file "$name $master"
}
close $file
puts "eco: [dict size $swaps] drivers to swap"
