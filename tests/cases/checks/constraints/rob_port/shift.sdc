create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk rx_a_clk rx_b_clk}]
