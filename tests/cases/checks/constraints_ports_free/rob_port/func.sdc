create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_a_clk -period 999.7 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 999.7 [get_ports rx_b_clk]
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_a_clk -group rx_b_clk
set_case_analysis 0 [get_ports scan_en]

