# Each partition's four chains pass through the top: scan_in[4N+k] reaches u_portN/scan_in[k]
# in the RTL, and u_portN/scan_out[k] is joined to scan_out[4N+k] here, since the RTL ties the
# top's scan outputs low.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  if {![regexp {^u_port(\d+)$} [$inst getName] -> index]} {
    error "partition_scan: [$inst getName] is not named u_portN"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $index + $chain}]
    set input_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL" || [$block findBTerm "scan_in\[$bit\]"] ni [$input_net getBTerms]} {
      error "partition_scan: [$inst getName]/scan_in\[$chain\] is not driven by scan_in\[$bit\]"
    }
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "partition_scan_out_$bit"]
      $output connect $net
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    $port disconnect
    $port connect $net
    incr joined
  }
}
remove_idle_ties
puts "partition_scan: $joined partition chains joined to the top's scan outputs"
