create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_a_clk -period 999.7 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 999.7 [get_ports rx_b_clk]
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_a_clk -group rx_b_clk

set_max_delay 600 -ignore_clock_latency -from [get_pins {u_buffer_*.*_gray[*]_reg/CLK}] -to [get_pins {u_buffer_*.u_*_gray_sync.stage1[*]_reg/D}]
set_false_path -hold -from [get_pins {u_buffer_*.*_gray[*]_reg/CLK}] -to [get_pins {u_buffer_*.u_*_gray_sync.stage1[*]_reg/D}]
