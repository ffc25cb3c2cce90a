module rob_port (core_clk, rx_a_clk, rx_b_clk, scan_clk, scan_mode);
  input core_clk;
  DFFHQNx1_ASAP7_75t_R \u_buffer_a.write_gray[0]_reg (.CLK(core_clk), .D(q), .QN(q)
endmodule
