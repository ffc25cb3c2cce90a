source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_physical
read_stage route

# A database stitched before the fix of the scan outputs still holds their former drivers.
# Removing them takes their nets along and needs no routing.
puts "eco: [remove_dead_drivers] dead drivers removed"

# threshold voltage swaps from the slew analysis
set db [ord::get_db]
set block [ord::get_db_block]
set file [open $build/eco_swaps.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  puts "eco: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster [$db findMaster $master]
}
close $file

check_placement -verbose
global_connect
check_supplies
save_stage eco
