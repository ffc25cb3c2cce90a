source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# One mode's constraints on the extracted routes. Placement estimates stand in for the nets
# that the repairs add or change, which the file doesn't hold or holds as they were (STA-1651).
# The constraints pick the register nearest the mean clock arrival with the parasitics in, so
# the file is read before and after them.
proc read_mode {mode spef {estimated {}}} {
  sta::clear_sta
  # The constraints' helper refuses a second input delay on a port that had one with a
  # reference pin, and keeps that list itself, so it is emptied with the constraints.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  if {[llength $estimated]} {
    suppress_message STA 1651
  }
  read_parasitics $spef
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    read_flow_constraints
  } else {
    read_constraints shift
    unset_case_analysis [get_ports scan_en]
  }
  read_parasitics $spef
  unsuppress_message STA 1651
  foreach net $estimated {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# The shapes of a wire: {via x y}, or {layer x1 y1 x2 y2} for a segment or a patch. The path
# iterator passes over the router's patches, so those come from the wire's own encoding, as
# opcode 14 with its four offsets about the point where the decoder reads opcode 8.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set point [odb::dbWirePathShape_point_get $shape]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list $via [$point x] [$point y]]
      } else {
        set rect [$box getBox]
        lappend shapes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  if {[llength $patches]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {4 5}} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == 8} {
        set patches [lassign $patches patch]
        lassign $patch x1 y1 x2 y2
        lappend shapes [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}

# The repairs run in a session of their own, started below, which writes the repaired and
# legalized database with the wires of the nets to route again taken off. The router then
# starts in a session that holds no timing data and no global routes: with both, it passed
# 21 GB in its first round.
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  read_physical
  read_corners {ss ff}
  read_stage eco_input
  set_flow_layers
  set_flow_dont_use
  set block [ord::get_db_block]

  # cells and connections as routed
  proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set routed_pins {}
  foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
  }

  proc changed_nets {} {
    global block routed_pins
    set nets {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && (![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net])} {
        lappend nets $net
      }
    }
    return $nets
  }

  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -start_incremental

  # Shift mode first, where the scan clock reaches every domain. Plain buffers only: a delay
  # cell adds 40 ps to a Gray pointer bit, and the bits of one bus may differ by 120 ps at most.
  read_mode shift $build/eco_input.spef
  report_stage eco_input_shift
  repair_timing -hold -hold_margin $eco_hold_margin -verbose

  # Functional mode. Hold comes first, since most of it is the tree's skew, then setup on what
  # hold left, then hold again for what the setup repair took. Taking buffers out crashed the
  # setup repair on these parasitics (signal 11 in the estimate of slews after a removal), so
  # it only sizes, swaps and adds.
  read_mode func $build/eco_input.spef [changed_nets]
  report_stage eco_input
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  repair_timing -setup -repair_tns $eco_repair_tns -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  set_dont_use [get_lib_cells $hold_cells]
  report_stage eco_repair

  # Only new and resized cells move in legalization. A threshold voltage swap keeps the cell's
  # footprint and pins, so such a cell keeps its place and its wires.
  proc footprint {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
        && [footprint [lindex [dict get $routed_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets to route again: those whose pins changed, and every net of a cell that moved or
  # changed its footprint
  set reroute {}
  foreach net [changed_nets] {
    dict set reroute [$net getName] $net
  }
  set added 0
  set placed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name]} {
      lassign [dict get $routed_cells $name] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]
          && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
        continue
      }
    } else {
      incr added
    }
    lappend placed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }

  # The other nets keep their wires, which the router takes as fixed. Where one runs on M1 or
  # M2 over a new, moved or resized cell, or lands on M2 there, it stands in the way of that
  # cell's pins, so its net is routed again as well. The cells are widened by two M2 tracks
  # and binned by 2 um.
  set bin 2000
  set margin 72
  set cell_bins {}
  foreach inst $placed {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $rect x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        dict lappend cell_bins $x,$y $rect
      }
    }
  }
  proc over_placed_cell {wire} {
    global bin cell_bins
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 3} {
        lassign $shape via x1 y1
        lassign [list $x1 $y1] x2 y2
        set layer [$via getBottomLayer]
      } else {
        lassign $shape layer x1 y1 x2 y2
      }
      if {[$layer getName] ni {M1 M2}} {
        continue
      }
      for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
          if {![dict exists $cell_bins $x,$y]} {
            continue
          }
          foreach cell [dict get $cell_bins $x,$y] {
            lassign $cell cell_x1 cell_y1 cell_x2 cell_y2
            if {$x1 <= $cell_x2 && $cell_x1 <= $x2 && $y1 <= $cell_y2 && $cell_y1 <= $y2} {
              return 1
            }
          }
        }
      }
    }
    return 0
  }
  set crossing 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $reroute [$net getName]] && [$net getWire] ne "NULL"
        && [over_placed_cell [$net getWire]]} {
      dict set reroute [$net getName] $net
      incr crossing
    }
  }

  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $added cells added, [llength $placed] placed, [dict size $reroute] nets to route again ($crossing over placed cells)"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  save_stage eco_repair
  exit
}

# parasitics of the routes
# OpenRCX writes every wire that it extracts anew, in its own order and without the router's
# patches, so the extraction runs in a session of its own and no database that goes on is
# extracted. Nets that bear an instance's name are renamed first, as in the final stage, so
# that the parasitics reader keeps their nodes.
set extraction {
  source flow/common/open.tcl
  read_physical
  read_stage route
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  save_stage eco_input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco_input.spef
}
set session [list openroad -threads $::env(FLOW_THREADS) -no_init -no_splash -exit]
exec {*}$session /dev/stdin << $extraction >@ stdout 2>@ stderr

exec env FLOW_ECO_REPAIR=1 {*}$session [info script] >@ stdout 2>@ stderr

read_physical
read_corners {ss ff}
read_stage eco_repair
set_flow_layers
set block [ord::get_db_block]

# The detailed router takes up every routed net in each of its windows again, so on this top
# it needed as much memory and time for 40 new nets as for the whole design. The kept wires
# are therefore taken off their nets while it runs, and their guides go too, since it assigns
# tracks to every net that has some.
set kept {}
proc keep_routes {net} {
  global kept
  set wire [$net getWire]
  $wire detach
  $net clearGuides
  dict set kept [$net getName] $wire
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    keep_routes $net
  }
}
puts "eco: [dict size $kept] nets keep their wires"

# The router's memory grows with the windows that hold nets to route: it passed 21 GB a fifth
# into its first round with all 16,557 nets of the second pass. The nets are therefore routed
# in bands of about equal count, west to east by the middle of their guides, and each band's
# guides are set aside until its turn.
set pending {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![llength [$net getGuides]]} {
    continue
  }
  set guides {}
  set x_min {}
  set x_max {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
    set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
  }
  lappend pending [list [expr {($x_min + $x_max) / 2}] $net $guides]
  $net clearGuides
}
set pending [lsort -integer -index 0 $pending]
set band_size [expr {([llength $pending] + $eco_route_bands - 1) / $eco_route_bands}]

# Each band is routed with copies of the kept wires around it on a special net, which the
# router routes around and leaves alone. It stays within a few of its 4 um windows of a net's
# guides, and copies of farther wires only cost each of its windows time (12 minutes a round
# across the die with all of them), so only those within 10 um of the band's guides are made.
set bin 10000
proc near_band {x1 y1 x2 y2} {
  global bin near
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $near $x,$y]} {
        return 1
      }
    }
  }
  return 0
}
set markers 0
for {set band 0} {$band * $band_size < [llength $pending]} {incr band} {
  set nets [lrange $pending [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  set near {}
  foreach entry $nets {
    lassign $entry middle net guides
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $term
      for {set x [expr {($x1 - $bin) / $bin}]} {$x <= ($x2 + $bin) / $bin} {incr x} {
        for {set y [expr {($y1 - $bin) / $bin}]} {$y <= ($y2 + $bin) / $bin} {incr y} {
          dict set near $x,$y 1
        }
      }
    }
  }

  set kept_routes [odb::dbNet_create $block eco_kept_routes]
  $kept_routes setSpecial
  set swire [odb::dbSWire_create $kept_routes ROUTED]
  set copies 0
  dict for {name wire} $kept {
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 3} {
        lassign $shape via x1 y1
        lassign [list $x1 $y1] x2 y2
      } else {
        lassign $shape layer x1 y1 x2 y2
      }
      if {[near_band $x1 $y1 $x2 $y2]} {
        odb::dbSBox_create $swire {*}$shape NONE
        incr copies
      }
    }
  }
  puts "eco: band $band routes [llength $nets] nets among $copies kept shapes"
  detailed_route -output_drc $reports/eco_drc_$band.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $eco_route_iterations
  odb::dbNet_destroy $kept_routes

  # the router's own count of what it left
  set file [open $reports/eco_drc_$band.rpt]
  incr markers [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
  foreach entry $nets {
    set net [lindex $entry 1]
    if {[$net getWire] ne "NULL"} {
      keep_routes $net
    }
  }
}

dict for {name wire} $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

puts "eco: $markers violations left"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
global_connect
save_stage eco

# timing on the extracted routes, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_mode func $build/eco.spef
report_stage eco
read_mode shift $build/eco.spef
report_stage eco_shift
