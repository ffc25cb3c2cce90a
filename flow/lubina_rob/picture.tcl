source flow/common/open.tcl

read_physical
read_stage $::env(FLOW_STAGE)

# Cells narrower than a pixel are not drawn, so the strip is drawn at 0.25 um a pixel and
# scaled down afterwards.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(FLOW_PICTURE)
