set design lubina_rob

# synthesis
set clock_period 1250
set synth_vts {RVT LVT}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8

# hardened partition and memories
set partition rob_port
set partition_views build/rob_port/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set memories {fakeram_256x128 fakeregfile_128x64}

# Every stage of this level reads the partition's abstract and timing model and the memories'
# views beside the cells, so the kit's lists are extended here. A kit file stays first, since
# the first Liberty read sets the units of the SDC (ps and fF; the memories' views are in ns and
# pF), and the kit's SEQ file stays last, since synthesis maps the flops from the last file.
if {[info commands kit_lef_files] eq ""} {
  rename lef_files kit_lef_files
  rename liberty_files kit_liberty_files
}
proc lef_files {vts} {
  global platform_dir memories partition partition_views
  set files [kit_lef_files $vts]
  foreach memory $memories {
    lappend files $platform_dir/lef/$memory.lef
  }
  lappend files $partition_views/$partition.lef
  return $files
}
proc liberty_files {corner vts} {
  global platform_dir memories partition partition_views
  set files [kit_liberty_files $corner $vts]
  set blocks {}
  foreach memory $memories {
    lappend blocks $platform_dir/lib/NLDM/$memory.lib
  }
  lappend blocks $partition_views/${partition}_[string tolower $corner].lib
  return [concat [lrange $files 0 end-1] $blocks [lrange $files end end]]
}

# floorplan, in um
set port_buffer BUFx4_ASAP7_75t_R
set core_margin 1.08
set channel_edge 8.64
set channel_between 8.64
set channel_south 4.32
set band_gap 38.88
set north_margin 5.4
# The fabric pins alternate between M5 and M7, one every 96 nm of the field. Each layer then
# has a pin on one track in four (M5) or three (M7), which leaves the routes that fan out from
# the field's foot room that the first floorplan, with every M5 track taken, did not.
set fabric_pin_layers {M5 M7}
set fabric_pin_slot 0.096
set macro_gap 6.48
set logic_column 38.88
set macro_halo 1.08
set partition_via_keepout 0.144
set partition_via_keepout_layers {M1 M2 M3}
set x_grid 0.432
set y_grid 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 5.4
set tie_separation 1.0

# placement
set place_vts {RVT LVT SLVT}
set slvt_share_max 0.25
set place_density 0.60
set fanout_tree_threshold 1000
set fanout_tree_group 24
set setup_target -62
set hold_margin 10
set shift_hold_margin 5
set shift_input_hold_margin 30

# clock tree
set cts_repair_tns 10
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx3_ASAP7_75t_SL
set clock_mux_vt SL
set clock_cluster_size 30
set clock_cluster_diameter 15
set clock_tree_options {-distance_between_buffers 100}
set clock_wire_layer M5
set clock_root_split_buffer BUFx16f_ASAP7_75t_SL
set trunk_repeater INVx11_ASAP7_75t_SL
set trunk_polarity_buffer BUFx16f_ASAP7_75t_SL
set trunk_distance 70
set trunk_spacing {M6 0.064 M7 0.064}
set trunk_layers M6-M7
# The balance aims 20 ps inside the specification's skew, for the legalization and the
# repairs that follow it.
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step_max 40
set clock_skew_goal 80
set clock_balance_passes 4
set hold_cells {HB*_ASAP7_75t_R}

# routing
# No repair at global routing (see the stage). The supplies are checked on the final database,
# since a check takes eight minutes here.
set route_repairs 0
set global_route_clock_script flow/lubina_rob/trunk_balance.tcl
set route_supply_check 0
set signal_layers M2-M7
set clock_layers M4-M7
# M6 is the only horizontal layer over the partitions and the memories, so the global router
# keeps nearly all of its tracks and those of M7
set route_adjustments {M2-M5 0.25 M6-M7 0.05}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# pins
set pin_layer(horizontal) M4
set pin_layer(vertical) M5
set pin_length 0.192

# power grid, in um
set rail_width 0.018
set m3_strap {width 0.090 pitch 5.40 offset 1.35}
set m5_macro_strap {width 0.216 pitch 2.16 offset 0.54}
set m6_strap {width 0.288 pitch 8.64 offset 1.08}
set m7_strap {width 0.544 pitch 8.64 offset 2.16}
set m8_strap {width 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 pitch 10.8 offset 2.7}

# scan chains: index and clock port, stitched in bands of rows
set scan_chains {{32 core_clk} {33 core_clk} {34 apb_clk}}
set scan_band 10.8
