source flow/common/open.tcl
source flow/common/checks.tcl

set mode $::env(FLOW_MODE)
read_physical
read_corners {ss}
read_stage $::env(FLOW_STAGE)
read_constraints $mode
check_endpoints $mode [expr {$mode eq "shift"}]
