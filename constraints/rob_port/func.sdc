source /opt/signoff/sdc.tcl

# core_clk, on both clock pins: the top drives the scan_clk pin from the core_clk pin's own tap,
# so in func it carries the core clock up to the scan inputs of the receive clock muxes, which
# scan_mode low keeps from every register
create_clock -name core_clk -period 1250 [get_ports {core_clk scan_clk}]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_a_clk and rx_b_clk, 1 GHz +300 ppm
create_clock -name rx_a_clk -period 999.7 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 999.7 [get_ports rx_b_clk]
set_clock_uncertainty -setup 29.991 [get_clocks {rx_a_clk rx_b_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rx_a_clk rx_b_clk}]

# func: scan_mode low selects rx_a_clk and rx_b_clk at their clock muxes and releases the resets
set_case_analysis 0 [get_ports scan_mode]
# func: scan_en low selects the D input of every scan flop and leaves clock gating to ENA
set_case_analysis 0 [get_ports scan_en]

# func: the three clocks come from independent sources; -allow_paths keeps every crossing
# timed, so that the bounds below hold and any crossing without one shows as a failing path
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_a_clk -group rx_b_clk

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# receive groups, against the clock edge at the pin
set_input_delay -clock rx_a_clk -max 450 [get_ports {rx_a_data[*] rx_a_valid rx_a_start}]
set_input_delay -clock rx_a_clk -min 100 [get_ports {rx_a_data[*] rx_a_valid rx_a_start}]
set_input_delay -clock rx_b_clk -max 450 [get_ports {rx_b_data[*] rx_b_valid rx_b_start}]
set_input_delay -clock rx_b_clk -min 100 [get_ports {rx_b_data[*] rx_b_valid rx_b_start}]

# Transmit. The top's pins have 500 ps, which these pins share with the top's port buffer and
# wire, the spread of the partitions' clock pins and the derate on the top's part of the path,
# so the partition takes 585 ps (derived in the specification, Transmit budgets).
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 585 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$core -max 585 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]

# ingress, return, configuration and status: 500 ps inside the partition, registered in the top
set_output_delay {*}$core -max 750 [get_ports {ing_valid ing_hdr[*] ing_data[*] ing_last ret_credit sts_*}]
set_output_delay {*}$core -min 0 [get_ports {ing_valid ing_hdr[*] ing_data[*] ing_last ret_credit sts_*}]
set_input_delay {*}$core -max 750 [get_ports {ing_ready ing_np_hold[*] ret_valid ret_hdr[*] ret_data[*] ret_last cfg_port_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {ing_ready ing_np_hold[*] ret_valid ret_hdr[*] ret_data[*] ret_last cfg_port_id[*]}]

# scan ports, half the period of the clock of their chain; they carry no data in this mode. The
# receive chains' outputs take a budget derived from the top's: the top gives its scan output
# port half the receive period (499.85 ps) from the edge at its receive clock port, and of that
# the top's own share, from the clock port to this partition's clock pin and from this
# partition's scan_out pin to the top's port, read 164 ps at SS in final_clusters (the miss of
# -84.8 ps on a 391 ps path in this partition). Counted from the mean arrival at this
# partition's receive registers, about 183 ps behind the pin at SS, that is
# 499.85 + 164 + 183 = 847 ps, which leaves the path about 306 ps from the clock pin.
set_input_delay {*}$core -max 625 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set rx_a [at_mean_arrival rx_a_clk]
set_input_delay {*}$rx_a -max 499.85 [get_ports {scan_in[2]}]
set_input_delay {*}$rx_a -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$rx_a -max 847 [get_ports {scan_out[2]}]
set_output_delay {*}$rx_a -min 0 [get_ports {scan_out[2]}]
set rx_b [at_mean_arrival rx_b_clk]
set_input_delay {*}$rx_b -max 499.85 [get_ports {scan_in[3]}]
set_input_delay {*}$rx_b -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_b -max 847 [get_ports {scan_out[3]}]
set_output_delay {*}$rx_b -min 0 [get_ports {scan_out[3]}]

# func: Gray pointers rx_a to core and back, 600 ps on each bit; no hold check across
# unrelated clocks
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_buffer_a.write_gray[*]_reg/CLK}] -to [get_pins {u_buffer_a.u_write_gray_sync.stage1[*]_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_a.write_gray[*]_reg/CLK}] -to [get_pins {u_buffer_a.u_write_gray_sync.stage1[*]_reg/D}]
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_buffer_a.read_gray[*]_reg/CLK}] -to [get_pins {u_buffer_a.u_read_gray_sync.stage1[*]_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_a.read_gray[*]_reg/CLK}] -to [get_pins {u_buffer_a.u_read_gray_sync.stage1[*]_reg/D}]

# func: Gray pointers rx_b to core and back, as for rx_a
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_buffer_b.write_gray[*]_reg/CLK}] -to [get_pins {u_buffer_b.u_write_gray_sync.stage1[*]_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_b.write_gray[*]_reg/CLK}] -to [get_pins {u_buffer_b.u_write_gray_sync.stage1[*]_reg/D}]
set_max_delay 600 -ignore_clock_latency -from [get_pins {u_buffer_b.read_gray[*]_reg/CLK}] -to [get_pins {u_buffer_b.u_read_gray_sync.stage1[*]_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_b.read_gray[*]_reg/CLK}] -to [get_pins {u_buffer_b.u_read_gray_sync.stage1[*]_reg/D}]

# func: buffer entries are read in core_clk only after the Gray pointer that covers them has
# passed its synchronizer, two core periods at the least; the bound takes half of that
set_max_delay 1250 -ignore_clock_latency -from [get_pins {u_buffer_a.entries[*].data[*]_reg/CLK u_buffer_b.entries[*].data[*]_reg/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins {u_buffer_a.entries[*].data[*]_reg/CLK u_buffer_b.entries[*].data[*]_reg/CLK}] -to [get_clocks core_clk]

# func: the sticky overflow flags reach their synchronizers within one core period
set_max_delay 1250 -ignore_clock_latency -from [get_pins {u_buffer_a.overflow_reg/CLK}] -to [get_pins {u_buffer_a.u_overflow_sync.stage1_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_a.overflow_reg/CLK}] -to [get_pins {u_buffer_a.u_overflow_sync.stage1_reg/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_pins {u_buffer_b.overflow_reg/CLK}] -to [get_pins {u_buffer_b.u_overflow_sync.stage1_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_b.overflow_reg/CLK}] -to [get_pins {u_buffer_b.u_overflow_sync.stage1_reg/D}]

# func: asynchronous reset inputs reach each first synchronizer stage within one period of
# the capturing clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.stage1_reg/D}]
set_max_delay 999.7 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset_to_rx_a.stage1_reg/D u_core_reset_to_rx_b.stage1_reg/D}]
set_max_delay 999.7 -ignore_clock_latency -from [get_ports rx_a_rst_n] -to [get_pins {u_rx_a_reset_sync.stage1_reg/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rx_a_rst_n] -to [get_pins {u_rx_a_reset_to_core.stage1_reg/D}]
set_max_delay 999.7 -ignore_clock_latency -from [get_ports rx_b_rst_n] -to [get_pins {u_rx_b_reset_sync.stage1_reg/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rx_b_rst_n] -to [get_pins {u_rx_b_reset_to_core.stage1_reg/D}]
set_false_path -hold -from [get_ports {core_rst_n rx_a_rst_n rx_b_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
