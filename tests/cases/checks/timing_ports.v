module rob_port (core_clk, rx_a_clk, rx_b_clk, scan_clk, scan_mode, scan_en, core_rst_n, status);
  input core_clk;
  input rx_a_clk;
  input rx_b_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input core_rst_n;
  output status;

  wire reset_s1;
  wire gated_clk;

  DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1_reg (.CLK(core_clk), .D(core_rst_n), .QN(reset_s1));
  ICGx1_ASAP7_75t_R \u_status_gate.u_icg (.CLK(core_clk), .ENA(reset_s1), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_status.state_reg (.CLK(gated_clk), .D(reset_s1), .SE(scan_en), .SI(reset_s1), .QN(status));
endmodule
