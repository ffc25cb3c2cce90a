source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source flow/common/platform.tcl
source flow/$::env(FLOW_DESIGN)/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

proc read_physical {} {
  global place_vts
  foreach file [lef_files $place_vts] {
    read_lef $file
  }
}

# corners by name: ss, ff, tt
proc read_corners {corners} {
  global place_vts
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [string toupper $corner] $place_vts] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# An object query that matches nothing leaves a constraint without effect, so it stops the run.
proc read_constraints {mode {file ""}} {
  global design
  if {$file eq ""} {
    set file constraints/$design/$mode.sdc
  }
  tee -variable messages -quiet [list read_sdc $file]
  set missed [regexp -all -inline -line {^.*(?:not found|no valid objects|matches nothing|ignored).*$} $messages]
  if {[llength $missed]} {
    error "$file: [join $missed "\n"]"
  }
}

# the flow times func, with scan_en left free so that shift paths get repaired too
proc read_flow_constraints {} {
  read_constraints func
  unset_case_analysis [get_ports scan_en]
}

proc set_flow_layers {} {
  global signal_layers clock_layers
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells [dont_use_cells_placed]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
