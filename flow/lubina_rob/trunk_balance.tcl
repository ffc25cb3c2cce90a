# The trunk was routed alone on its layers by its own session (trunk_route.tcl), and takes
# those routes back here in place of the ones that the router gave it among the rest. A read of
# segments replaces every route that the router holds with those in the file, so a net left out
# of the file loses its routes (the register trees then read about 240 ps early). The file read
# is therefore every net's routes as routed here, with the trunk's nets taken from the trunk's
# own file.
proc segment_blocks {path} {
  # net name to its lines, from a file of write_global_route_segments: a net's name on a line of
  # its own, then its segments between a line "(" and a line ")"
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set blocks [dict create]
  set name ""
  set inside 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {$line eq "("} {
      if {$name eq "" || $inside} {
        error "trunk_balance: $path line $number: a segment list without a net"
      }
      set inside 1
      set body {}
    } elseif {$line eq ")"} {
      if {!$inside} {
        error "trunk_balance: $path line $number: a segment list closed without being opened"
      }
      dict set blocks $name $body
      set inside 0
      set name ""
    } elseif {$inside} {
      if {[llength $line] != 6} {
        error "trunk_balance: $path line $number: not a segment: $line"
      }
      lappend body $line
    } elseif {$name ne ""} {
      error "trunk_balance: $path line $number: net $name has no segment list"
    } else {
      set name $line
    }
  }
  if {$inside || $name ne ""} {
    error "trunk_balance: $path ends inside the routes of $name"
  }
  return $blocks
}

write_global_route_segments $build/global_route_routed.segments
set routed [segment_blocks $build/global_route_routed.segments]
set trunk_routes [segment_blocks $build/trunk_route.segments]
if {![dict size $trunk_routes]} {
  error "trunk_balance: $build/trunk_route.segments holds no route"
}
dict for {name body} $trunk_routes {
  if {![dict exists $routed $name]} {
    error "trunk_balance: trunk net $name has no route among the others"
  }
  dict set routed $name $body
}
set file [open $build/global_route_merged.segments w]
dict for {name body} $routed {
  puts $file "$name\n(\n[join $body \n]\n)"
}
close $file
puts "trunk_balance: [dict size $routed] routed nets read back, [dict size $trunk_routes] of them the trunk's"
read_global_route_segments $build/global_route_merged.segments
global_route -start_incremental
global_route -end_incremental

# The leaves are balanced again on the routes, since the tree stage's estimate takes every
# clock wire as M5 and the trunk now runs on M6 and M7.
set block [ord::get_db_block]
# the root is the mux's output, above any delay buffer that the tree stage put on the trunk
set core_root [[[$block findInst core_trunk_root] findITerm A] getNet]
while {[string match BUF* [[[[driver_of $core_root] getInst] getMaster] getName]]} {
  set core_root [[[[driver_of $core_root] getInst] findITerm A] getNet]
}
foreach corner {ss ff} {
  set inside_range($corner) [partition_latency $corner]
}
lassign $inside_range(ss) inside_min inside_max
set clock_parasitics global_routing

# The tree stage's delay buffers balanced the leaves on the placement's estimate, and on the
# routes some of their branches became the latest sinks. They come out before the balance on
# the routes, which puts back what each branch needs. They go before the first estimate of
# parasitics, since the estimator kept the removed nets and stopped the next estimate with
# EST-0104 when they went after it.
set delay_buffers [lmap inst [$block getInsts] {expr {[string match core_balance_* [$inst getName]] ? $inst : [continue]}}]
begin_clock_changes
foreach inst $delay_buffers {
  bypass_buffer $inst
}
end_clock_changes
puts "trunk_balance: [llength $delay_buffers] delay buffers of the tree stage taken out"
update_clock_timing
report_clock_tree global_route_trunk


# each trunk cell's output on the routes, for the run records
set file [open $reports/global_route_trunk.txt w]
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getNonDefaultRule] eq "NULL"} {
    continue
  }
  set arrivals [clock_arrivals [get_pins [$inst getName]/Y]]
  lassign [$inst getLocation] x y
  set times [lmap scene {ss ff} {expr {[dict exists $arrivals $scene core_clk] ?
    [format %.1f [dict get $arrivals $scene core_clk]] : "none"}}]
  puts $file [format "%s %s %.1f %.1f ss %s ff %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] {*}$times]
}
close $file
balance_core_sinks global_route route_balance

set file [open $reports/global_route_partition_clocks.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  foreach scene {ss ff} {
    set latency [dict get [clock_arrivals [get_pins [$inst getName]/core_clk]] $scene core_clk]
    set scan [dict get [clock_arrivals [get_pins [$inst getName]/scan_clk]] $scene core_clk]
    lassign $inside_range($scene) low high
    puts $file [format "%s %s pin %.1f registers %.1f to %.1f scan_clk pin %+.1f" [$inst getName] $scene $latency \
      [expr {$latency + $low}] [expr {$latency + $high}] [expr {$scan - $latency}]]
  }
}
close $file

# every net's routes for the ECO stage, whose incremental passes need them in the router
write_global_route_segments $build/global_route.segments
