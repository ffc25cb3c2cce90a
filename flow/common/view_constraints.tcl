# Constraints from which a level's timing views are written: the func constraints, with two
# changes. The timing model counts a port's driving cell into every arc, so set_driving_cell
# goes. The model also ties each clock's arcs to every port at which the clock is created, so a
# clock on several ports keeps only its first: the partition creates core_clk on its scan_clk
# pin as well, which carries the core clock in func only up to the receive clock muxes, and
# scan_mode low keeps it from every register. With both ports, route_scan_clock's views gave
# every core_clk arc a copy on scan_clk (1,267 at SS), and the top, whose scan_clk pins arrive
# some 25 to 32 ps after their core_clk pins, read that much more hold at each partition input
# and as much later outputs.
proc write_view_constraints {design path} {
  set source [open constraints/$design/func.sdc]
  set lines {}
  foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* $line]} {
      continue
    }
    if {[regexp {^\s*create_clock} $line]} {
      regsub {\[get_ports \{(\S+)(?: [^\}]+)\}\]} $line {[get_ports \1]} line
      if {[regexp {\[get_ports [\{"][^\]]*\s} $line]} {
        error "write_view_constraints: a clock on several ports left in: $line"
      }
    }
    lappend lines $line
  }
  close $source
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
