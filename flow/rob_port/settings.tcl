set design rob_port

# synthesis
set clock_period 1250
set synth_vts {RVT LVT}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8

# floorplan
set utilization 0.58
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_vts {RVT LVT SLVT}
set slvt_share_max 0.25
set place_density 0.63
set setup_target -62

# clock tree
# SLVT buffers and gates keep the receive trees, and with them the hold padding on the
# receive inputs, short.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx3_ASAP7_75t_SL
set clock_mux_nets {rx_a_clock rx_b_clock}
set clock_mux_vt SL
set scan_clock_port scan_clk
set clock_cluster_size 30
set clock_cluster_diameter 15
set clock_wire_layer M5
# registers under one core clock gate, which drives them without a tree
set clock_gate_group 20
set clock_gate_span 30
set core_clock_gate_master ICGx5_ASAP7_75t_SL
set clock_gate_cluster_size 10
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
# about one clock buffer's delay at the slow corner
set clock_delay_step 16
set core_clock_port core_clk
set hold_cells {HB*_ASAP7_75t_R}
# Hold inside the partition reads a few ps worse in flat timing than alone, and shift-mode
# hold lost 25 ps from placement estimates to extraction on the first routed database.
set hold_margin 10
set shift_hold_margin 5
set shift_input_hold_margin 30

# routing
set route_repairs 1
set route_repair_tns 100
set route_supply_check 1
set signal_layers M2-M5
set clock_layers M4-M5
set route_adjustments {M2-M5 0.25}
# each gap takes the filler of its neighbours' threshold voltage
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# pins: each group's share of its edge, counted from the west or north corner
array set pin_span {
  rx_a {0.03 0.20}
  rx_b {0.23 0.40}
  tx {0.50 0.97}
  ing {0.03 0.47}
  core {0.48 0.52}
  ret {0.53 0.97}
  rx_status {0.05 0.30}
  scan {0.35 0.55}
  tx_status {0.05 0.30}
}
set pin_layer(horizontal) M4
set pin_layer(vertical) M5
set pin_length 0.192

# power grid, in um
set rail_width 0.018
set m3_strap {width 0.090 pitch 5.40 offset 1.35}
set m5_strap {width 0.216 pitch 10.80 offset 2.592}

# scan chains: index and clock port, stitched in bands of rows
set scan_chains {{0 core_clk} {1 core_clk} {2 rx_a_clk} {3 rx_b_clk}}
set scan_band 5.4
