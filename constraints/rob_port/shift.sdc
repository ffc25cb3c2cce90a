source /opt/signoff/sdc.tcl

# scan_clk
# shift: the top delivers the scan clock on both clock pins, core_clk for the core registers
# and scan_clk for the receive domains through their clock muxes. Each pin has a clock of its
# own, since the two are timed apart by the window below.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_clk_rx -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_clk_rx}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_rx}]

# The top drives the scan_clk pin from the core_clk pin's own tap, further along the same wire,
# so in shift it switches 0 to 50 ps after core_clk. The crossings between the receive domains
# and the core are timed over that window, and paths within the receive domains take it as
# common latency.
set_clock_latency -source -early 0 [get_clocks scan_clk_rx]
set_clock_latency -source -late 50 [get_clocks scan_clk_rx]

# shift: scan_mode high selects scan_clk at the receive clock muxes and holds every reset inactive
set_case_analysis 1 [get_ports scan_mode]
# shift: scan_en high selects the SI input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every data port, half the shift period outside
# Functional inputs reach only D pins, which scan_en deselects, but they stay timed, so they
# take the same budget as the scan ports.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] rx_a_data[*] rx_a_valid rx_a_start rx_a_rst_n rx_b_data[*] rx_b_valid
  rx_b_start rx_b_rst_n core_rst_n tx_ready ing_ready ing_np_hold[*] ret_valid ret_hdr[*] ret_data[*] ret_last
  cfg_port_id[*]}]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
