source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage floorplan
read_flow_constraints
set_flow_layers
set_flow_dont_use

# Not timing driven: its virtual repair on this strip, where some 7,800 nets run over 100 um,
# took more than 30 minutes a pass. The placement stage repairs once instead.
global_placement -routability_driven -density $place_density

# The field's region holds the fabric registers through global placement only. The detailed
# placer keeps every cell that is not a member out of a region, and the fabric ports' buffers
# and the repair buffers on the registers' nets belong in the field as well.
set field [[ord::get_db_block] findRegion fabric_field]
set box [lindex [$field getBoundaries] 0]
set inside 0
set members [[[ord::get_db_block] findGroup fabric_registers] getInsts]
foreach inst $members {
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
    incr inside
  }
}
puts "global_place: $inside of [llength $members] fabric registers in the field"
odb::dbRegion_destroy $field

# chains follow the placement
stitch_scan_chains $scan_chains $scan_band $reports/scan_chains.txt

# The floorplan's port buffering finds no load on the scan inputs of the top's own chains,
# which the stitcher then joins straight to their first flop, so those ports get their
# buffer here, at the pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set name port_buffer_[$bterm getId]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $name -net_name $name \
    -location [list $x $y]
  puts "global_place: port buffer for [$bterm getName]"
}

# The stitcher also joins each of the top's chain outputs to its last flop's output net, which
# may feed logic as well; final_port_faults' sign-off found scan_out[33] on a flop with two logic
# loads and no buffer. Each such port gets a buffer of its own at the pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] && [llength [$net getBTerms]] == 1 && $driver ne "" &&
      [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name port_buffer_[$bterm getId]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $port_buffer] $name]
  set port_net [odb::dbNet_create [ord::get_db_block] $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "global_place: port buffer for [$bterm getName]"
}

# Groups of nearby loads: columns along the strip, each cut into groups of at most size.
proc location_groups {iterms size} {
  set keyed [lmap iterm $iterms {concat [[$iterm getInst] getLocation] [list $iterm]}]
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [expr {int(ceil(double([llength $keyed]) / $size))}]
  set columns [expr {max(1, int(round(sqrt($count * double($width) / $height))))}]
  set per_column [expr {$size * int(ceil(double($count) / $columns))}]
  set groups {}
  set sorted [lsort -integer -index 0 $keyed]
  for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend groups [lmap entry [lrange $column $first [expr {$first + $size - 1}]] {lindex $entry 2}]
    }
  }
  return $groups
}

# A data net with more loads than one buffer can drive gets a buffer tree by location before
# repair. repair_design extracts the whole net again after each buffer that it adds, and on
# scan_en (12,800 loads) it had not finished after 30 minutes.
proc buffer_by_location {net size master} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set added 0
  while {[llength $loads] > $size} {
    set next {}
    foreach group [location_groups $loads $size] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set name "fanout_tree_[$net getId]_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr added
    }
    set loads $next
  }
  return $added
}

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_tree_threshold} {
    continue
  }
  set clock_loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK clk} ? $iterm : [continue]}}]
  if {[llength $clock_loads]} {
    continue
  }
  puts "global_place: [$net getName] gets [buffer_by_location $net $fanout_tree_group $master] buffers by location"
}

global_connect
check_supplies 1
check_macros
estimate_parasitics -placement
report_stage global_place
save_stage global_place
