create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_a_clk -period 999.7 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 999.7 [get_ports rx_b_clk]
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_a_clk -group rx_b_clk
set_case_analysis 0 [get_ports scan_en]

set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_reg/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.stage1_reg/D]
set_output_delay -clock core_clk -max 625 [get_ports status]
set_output_delay -clock core_clk -min 0 [get_ports status]
