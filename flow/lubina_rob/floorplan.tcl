source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

read_physical
read_corners {ss}
read_verilog $build/synth.v
link_design $design
set_flow_dont_use

insert_scan_flops scan_en
source flow/$design/partition_scan.tcl

# every size below is in um; positions snap up to a grid shared by sites and pin tracks
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# partition row: four partitions, the fabric pin field, four partitions
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition ? [$inst getName] : [continue]}}]]
if {[llength $partitions] != 8} {
  error "floorplan: [llength $partitions] instances of $partition, not 8"
}
lassign [master_size $partition] partition_width partition_height
set fabric_pins [llength [lmap bterm [$block getBTerms] {
  expr {[string match fab_* [$bterm getName]] ? $bterm : [continue]}}]]
set field_width [snap [expr {$fabric_pins * $fabric_pin_slot}] $x_grid]

set x [snap $channel_edge $x_grid]
set partition_x {}
foreach name $partitions {
  lappend partition_x $x
  set x [expr {$x + $partition_width}]
  if {$name eq [lindex $partitions 3]} {
    set field_x [snap $x $x_grid]
    set x [expr {$field_x + $field_width}]
  } else {
    set x [snap [expr {$x + $channel_between}] $x_grid]
  }
}
set die_width [snap [expr {$x - $channel_between + $channel_edge}] $x_grid]

# band above the row: memories at the height of the largest, with room for the ingress and
# return registers between the partitions and the memories
set memory_height 0.0
foreach memory $memories {
  set memory_height [expr {max($memory_height, [lindex [master_size $memory] 1])}]
}
set partition_y [snap $channel_south $y_grid]
set memory_y [snap [expr {$partition_y + $partition_height + $band_gap}] $y_grid]
set die_height [snap [expr {$memory_y + $memory_height + $north_margin}] 0.27]
puts [format "floorplan: partition %.3f x %.3f, %d fabric pins in a field of %.3f" \
  $partition_width $partition_height $fabric_pins $field_width]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/$design/macros.tcl
source flow/$design/pins.tcl

# every port drives or is driven by a buffer of its own, placed at the pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Synthesis maps every constant to a single tie cell (hilomap -singleton). At the top that one
# cell drove the partitions' constant completion header pins across the die, 40 ns of slew in
# the first pass, so each load gets a tie of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# Keep-outs: a ring of hard placement blockages around each macro. One blockage over the
# macro and its halo made the global placer diverge at its first iteration (GPL-0304).
proc ring_boxes {box width} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  return [list \
    [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]] \
    [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]] \
    [list $x0 [expr {$y0 - $width}] $x1 $y0] \
    [list $x0 $y1 $x1 [expr {$y1 + $width}]]]
}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach ring [ring_boxes [$inst getBBox] $halo] {
      odb::dbBlockage_create $block {*}$ring
    }
  }
}

# The partitions' abstracts block M1 to M5 up to their edges, and their edge pins are on M4
# and M5. A via that the router dropped right beside such a pin left its M2 end within
# spacing of the obstruction, two violations that stayed through 41 rounds of the second
# pass. A thin ring of routing blockage on M1 to M3 outside each partition keeps those vias
# off its edge, so the pins are reached on their own layer.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set width [expr {round($partition_via_keepout * [$block getDbUnitsPerMicron])}]
  foreach layer $partition_via_keepout_layers {
    foreach ring [ring_boxes [$inst getBBox] $width] {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$ring
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -row_min_width $row_min_width \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$design/power.tcl

check_supplies 1
check_macros
report_design_area
save_stage floorplan
