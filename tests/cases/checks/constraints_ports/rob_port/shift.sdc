create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock scan_clk -max 5000 [get_ports core_rst_n]
set_input_delay -clock scan_clk -min 50 [get_ports core_rst_n]
set_output_delay -clock scan_clk -max 5000 [get_ports status]
set_output_delay -clock scan_clk -min 0 [get_ports status]
