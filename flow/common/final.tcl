source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_physical
read_corners {ss ff}
read_stage eco
set_flow_layers

# fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# A net that bears an instance's name (the top's trunk repeaters and fanout trees name both
# alike) stops a Verilog reader, and a parasitics reader takes its nodes for that instance's
# pins, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# The extraction drops the router's patches, so the database and the DEF are written first.
save_stage final
write_def $build/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Functional mode as sign-off times it, with scan_en held low. The constraints pick the
# register nearest the mean clock arrival with the parasitics in, and a load set after them
# needs them read again, so the file is read once at each corner before and after.
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
report_stage final
report_clock_tree final
report_gray_buses final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
