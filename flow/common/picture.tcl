source flow/common/open.tcl

read_physical
read_stage $::env(FLOW_STAGE)
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
