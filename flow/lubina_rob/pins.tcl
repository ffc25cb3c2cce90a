source constraints/pin_order.tcl
suppress_message PPL 70

set placed_pins {}

# nearest track of a layer along x
proc track_x {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {max(0, min($count - 1, round(($position * 1000 - $origin) / double($step))))}]
  return [expr {($origin + $index * $step) / 1000.0}]
}

proc put_pin {name layer x y} {
  global pin_length placed_pins
  if {[list $layer $x $y] in $placed_pins} {
    error "pins: $name lands on a taken track at $x $y"
  }
  lappend placed_pins [list $layer $x $y]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length] \
    -force_to_die_boundary
}

# Spread pins evenly over a span of the north or south edge, each on the nearest track.
proc spread_pins {names start end y} {
  global pin_layer
  set slot [expr {($end - $start) / [llength $names]}]
  set i 0
  foreach name $names {
    put_pin $name $pin_layer(vertical) [track_x $pin_layer(vertical) [expr {$start + ($i + 0.5) * $slot}]] $y
    incr i
  }
}

# Each port of a partition lies right below that partition's own pin, on its layer, so the
# south edge repeats the pin order of every partition.
set partition_ports {}
foreach inst [lmap name $partitions {$block findInst $name}] {
  regexp {^u_port(\d+)$} [$inst getName] -> index
  set south [[$inst getBBox] yMin]
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] != 1} {
      continue
    }
    set loads [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] getName] eq $partition ? $other : [continue]}}]
    set box [$iterm getBBox]
    if {[llength $loads] != 1 || [$box yMin] != $south} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    put_pin [$bterm getName] $layer $x 0
    lappend ports [list $x [$bterm getName]]
    lappend partition_ports [$bterm getName]
  }

  # the order along the edge must be the pin order's, with the prefix pN_
  set expected {}
  foreach group $pin_edge(south) {
    foreach pin $pin_group($group) {
      if {[$block findBTerm p${index}_$pin] ne "NULL"} {
        lappend expected p${index}_$pin
      }
    }
  }
  set found [lmap entry [lsort -real -index 0 $ports] {lindex $entry 1}]
  if {$found ne $expected} {
    error "pins: the ports below [$inst getName] do not follow the pin order: [lrange $found 0 5] ... against [lrange $expected 0 5] ... ([llength $found] against [llength $expected])"
  }
}

# fabric pins across the field, in the fabric stop's order
set fabric_order $pin_group(fabric)
set slot [expr {$field_width / [llength $fabric_order]}]
set i 0
foreach name $fabric_order {
  set layer [lindex $fabric_pin_layers [expr {$i % [llength $fabric_pin_layers]}]]
  put_pin $name $layer [track_x $layer [expr {$field_x + ($i + 0.5) * $slot}]] 0
  incr i
}

# north edge: clocks, resets and scan control in the middle, APB to the west of it, the top's
# own chains to the east, and each partition's chains above that partition's west edge
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]
spread_pins {scan_en scan_mode core_rst_n core_clk apb_rst_n apb_clk scan_clk} \
  [expr {$center - 1.5}] [expr {$center + 1.5}] $die_top
set apb_order {}
foreach bus {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} {
  lappend apb_order {*}[lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp "^${bus}(\\\[\\d+\\\])?\$" [$bterm getName]] ? [$bterm getName] : [continue]}}]]
}
spread_pins $apb_order [expr {$center - 40}] [expr {$center - 10}] $die_top
spread_pins {scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34]} \
  [expr {$center + 10}] [expr {$center + 12}] $die_top
foreach name $partitions x $partition_x {
  regexp {(\d+)$} $name -> index
  set chains {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $index + $chain}]
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  spread_pins $chains [expr {$x + 2}] [expr {$x + 6}] $die_top
}

# every signal port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
puts "pins: [llength $partition_ports] below the partitions, [llength $fabric_order] in the fabric field, [expr {[llength $placed_pins] - [llength $partition_ports] - [llength $fabric_order]}] on the north edge"
