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

# Every driver whose net reaches another pin or port has parasitics. The tree builder's dummy
# loads drive no net, and an unused input port reaches nothing. The list is judged by flat.py.
if {$::clock_tree_built} {
  report_parasitic_annotation -report_unannotated > $::env(CHECK_ANNOTATION).raw
  set raw [open $::env(CHECK_ANNOTATION).raw]
  set lines [split [read $raw] "\n"]
  close $raw
  set annotation [open $::env(CHECK_ANNOTATION) w]
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      puts $annotation "$section $count"
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "unannotated"} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        puts $annotation "unknown $name"
        continue
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts $annotation "missing $name"
      }
    } elseif {$section eq "partial" && ![string match "  *" $line]} {
      puts $annotation "partial_driver $name"
    } elseif {$section eq ""} {
      puts $annotation "unparsed $line"
    }
  }
  close $annotation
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
